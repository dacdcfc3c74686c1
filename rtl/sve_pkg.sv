// -----------------------------------------------------------------------------
// sve_pkg.sv  Register map of the APB slave
// -----------------------------------------------------------------------------

package sve_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_CLEAR   = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_CHIPS   = 12'h010;
  localparam logic [11:0] REG_RECORDS = 12'h014;
  localparam logic [11:0] REG_FRAMING = 12'h018;
  localparam logic [11:0] REG_LAST_ID = 12'h01C;
  localparam logic [11:0] REG_RANGE01 = 12'h020;
  localparam logic [11:0] REG_RANGE2  = 12'h024;

  localparam logic [31:0] ID_VALUE    = 32'h5356_4501;

endpackage

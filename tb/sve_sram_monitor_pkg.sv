// -----------------------------------------------------------------------------
// sve_sram_monitor_pkg.sv  Write and error log of the SRAM models
// -----------------------------------------------------------------------------

package sve_sram_monitor_pkg;

  typedef struct {
    realtime     stamp;
    string       path;
    int unsigned address;
    logic [31:0] data;
    logic [31:0] mask;
  } write_event_t;

  // ---------------------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------------------

  // The testbench sets armed once both resets have reached the design. Before
  // that the macro pins follow random flop contents, so nothing is logged.
  bit           armed = 1'b0;

  write_event_t writes[$];
  string        instances[$];
  string        errors[$];

  // ---------------------------------------------------------------------------
  // Calls from the macro models
  // ---------------------------------------------------------------------------

  function automatic realtime now();
    return $realtime;
  endfunction

  function automatic void register_instance(string path);
    instances.push_back(path);
  endfunction

  function automatic void note_write(string path, int unsigned address, logic [31:0] data, logic [31:0] mask);
    write_event_t entry;
    if (!armed)
      return;
    entry.stamp   = $realtime;
    entry.path    = path;
    entry.address = address;
    entry.data    = data;
    entry.mask    = mask;
    writes.push_back(entry);
  endfunction

  function automatic void note_error(string path, string message);
    if (!armed)
      return;
    errors.push_back($sformatf("%s: %s", path, message));
  endfunction

endpackage

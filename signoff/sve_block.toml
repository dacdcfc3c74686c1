# -----------------------------------------------------------------------------
# sve_block.toml  Macros, modes, scan, crossings and power of the block
# -----------------------------------------------------------------------------
# Included by the configuration of each release

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sve_sram_model.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sve_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sve_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches eight chains after global placement, so scan_out is tied low in the RTL"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode takes every reset straight from its pin, and the tester holds both inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ctrl_enable", "apb_running", "clear_request", "snapshot_acknowledge"]
reason = "levels from the pclk side, each through a two-flop synchronizer into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["core_running", "clear_acknowledge", "snapshot_request"]
reason = "levels from the clk_core side, each through a two-flop synchronizer into pclk"

[[crossing]]
scheme = "qualified"
from   = ["snapshot_chips", "snapshot_records", "snapshot_framing", "snapshot_last_id",
          "snapshot_range0", "snapshot_range1", "snapshot_range2", "snapshot_busy"]
reason = "status snapshot held stable from the request until the synchronized acknowledge returns, with no reset, so neither reset changes it while a copy can sample it; loaded in pclk only on the synchronized request, and zeroed there while the core is seen in reset"

# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a bit there that can be 1: ID reads 0x53564501 and every other register is at most 28 bits wide"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "an access starts on psel with pready low whatever penable is, so that an access whose setup phase fell in reset still completes"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[31]", "apb_pwdata[30]", "apb_pwdata[29]", "apb_pwdata[28]", "apb_pwdata[27]", "apb_pwdata[26]", "apb_pwdata[25]", "apb_pwdata[24]", "apb_pwdata[23]", "apb_pwdata[22]", "apb_pwdata[21]", "apb_pwdata[20]", "apb_pwdata[19]", "apb_pwdata[18]", "apb_pwdata[17]", "apb_pwdata[16]", "apb_pwdata[15]", "apb_pwdata[14]", "apb_pwdata[13]", "apb_pwdata[12]", "apb_pwdata[11]", "apb_pwdata[10]", "apb_pwdata[9]", "apb_pwdata[8]", "apb_pwdata[7]", "apb_pwdata[6]", "apb_pwdata[5]", "apb_pwdata[4]", "apb_pwdata[3]", "apb_pwdata[2]", "apb_pwdata[1]"]
reason = "the only writable fields are bit 0 of CTRL and of CLEAR"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Feed points where the chip's TopMetal2 straps, 150 um apart, cross the block's
# TopMetal1 straps. Written by 'make power-sources'; rerun it when the die changes.
[power]
sources.VDD = [
    ["TopMetal1", 66.780, 37.500],
    ["TopMetal1", 66.780, 187.500],
    ["TopMetal1", 66.780, 337.500],
    ["TopMetal1", 66.780, 487.500],
    ["TopMetal1", 66.780, 637.500],
    ["TopMetal1", 66.780, 787.500],
    ["TopMetal1", 66.780, 937.500],
    ["TopMetal1", 66.780, 1087.500],
    ["TopMetal1", 66.780, 1237.500],
    ["TopMetal1", 142.380, 37.500],
    ["TopMetal1", 142.380, 187.500],
    ["TopMetal1", 142.380, 337.500],
    ["TopMetal1", 142.380, 487.500],
    ["TopMetal1", 142.380, 637.500],
    ["TopMetal1", 142.380, 787.500],
    ["TopMetal1", 142.380, 937.500],
    ["TopMetal1", 142.380, 1087.500],
    ["TopMetal1", 142.380, 1237.500],
    ["TopMetal1", 217.980, 37.500],
    ["TopMetal1", 217.980, 187.500],
    ["TopMetal1", 217.980, 337.500],
    ["TopMetal1", 217.980, 487.500],
    ["TopMetal1", 217.980, 637.500],
    ["TopMetal1", 217.980, 787.500],
    ["TopMetal1", 217.980, 937.500],
    ["TopMetal1", 217.980, 1087.500],
    ["TopMetal1", 217.980, 1237.500],
    ["TopMetal1", 293.580, 37.500],
    ["TopMetal1", 293.580, 187.500],
    ["TopMetal1", 293.580, 337.500],
    ["TopMetal1", 293.580, 487.500],
    ["TopMetal1", 293.580, 637.500],
    ["TopMetal1", 293.580, 787.500],
    ["TopMetal1", 293.580, 937.500],
    ["TopMetal1", 293.580, 1087.500],
    ["TopMetal1", 293.580, 1237.500],
    ["TopMetal1", 369.180, 37.500],
    ["TopMetal1", 369.180, 187.500],
    ["TopMetal1", 369.180, 337.500],
    ["TopMetal1", 369.180, 487.500],
    ["TopMetal1", 369.180, 637.500],
    ["TopMetal1", 369.180, 787.500],
    ["TopMetal1", 369.180, 937.500],
    ["TopMetal1", 369.180, 1087.500],
    ["TopMetal1", 369.180, 1237.500],
    ["TopMetal1", 444.780, 37.500],
    ["TopMetal1", 444.780, 187.500],
    ["TopMetal1", 444.780, 337.500],
    ["TopMetal1", 444.780, 487.500],
    ["TopMetal1", 444.780, 637.500],
    ["TopMetal1", 444.780, 787.500],
    ["TopMetal1", 444.780, 937.500],
    ["TopMetal1", 444.780, 1087.500],
    ["TopMetal1", 444.780, 1237.500],
    ["TopMetal1", 520.380, 37.500],
    ["TopMetal1", 520.380, 187.500],
    ["TopMetal1", 520.380, 337.500],
    ["TopMetal1", 520.380, 487.500],
    ["TopMetal1", 520.380, 637.500],
    ["TopMetal1", 520.380, 787.500],
    ["TopMetal1", 520.380, 937.500],
    ["TopMetal1", 520.380, 1087.500],
    ["TopMetal1", 520.380, 1237.500],
    ["TopMetal1", 595.980, 37.500],
    ["TopMetal1", 595.980, 187.500],
    ["TopMetal1", 595.980, 337.500],
    ["TopMetal1", 595.980, 487.500],
    ["TopMetal1", 595.980, 637.500],
    ["TopMetal1", 595.980, 787.500],
    ["TopMetal1", 595.980, 937.500],
    ["TopMetal1", 595.980, 1087.500],
    ["TopMetal1", 595.980, 1237.500],
    ["TopMetal1", 671.580, 37.500],
    ["TopMetal1", 671.580, 187.500],
    ["TopMetal1", 671.580, 337.500],
    ["TopMetal1", 671.580, 487.500],
    ["TopMetal1", 671.580, 637.500],
    ["TopMetal1", 671.580, 787.500],
    ["TopMetal1", 671.580, 937.500],
    ["TopMetal1", 671.580, 1087.500],
    ["TopMetal1", 671.580, 1237.500],
    ["TopMetal1", 747.180, 37.500],
    ["TopMetal1", 747.180, 187.500],
    ["TopMetal1", 747.180, 337.500],
    ["TopMetal1", 747.180, 487.500],
    ["TopMetal1", 747.180, 637.500],
    ["TopMetal1", 747.180, 787.500],
    ["TopMetal1", 747.180, 937.500],
    ["TopMetal1", 747.180, 1087.500],
    ["TopMetal1", 747.180, 1237.500],
    ["TopMetal1", 822.780, 37.500],
    ["TopMetal1", 822.780, 187.500],
    ["TopMetal1", 822.780, 337.500],
    ["TopMetal1", 822.780, 487.500],
    ["TopMetal1", 822.780, 637.500],
    ["TopMetal1", 822.780, 787.500],
    ["TopMetal1", 822.780, 937.500],
    ["TopMetal1", 822.780, 1087.500],
    ["TopMetal1", 822.780, 1237.500],
    ["TopMetal1", 898.380, 37.500],
    ["TopMetal1", 898.380, 187.500],
    ["TopMetal1", 898.380, 337.500],
    ["TopMetal1", 898.380, 487.500],
    ["TopMetal1", 898.380, 637.500],
    ["TopMetal1", 898.380, 787.500],
    ["TopMetal1", 898.380, 937.500],
    ["TopMetal1", 898.380, 1087.500],
    ["TopMetal1", 898.380, 1237.500],
    ["TopMetal1", 973.980, 37.500],
    ["TopMetal1", 973.980, 187.500],
    ["TopMetal1", 973.980, 337.500],
    ["TopMetal1", 973.980, 487.500],
    ["TopMetal1", 973.980, 637.500],
    ["TopMetal1", 973.980, 787.500],
    ["TopMetal1", 973.980, 937.500],
    ["TopMetal1", 973.980, 1087.500],
    ["TopMetal1", 973.980, 1237.500],
    ["TopMetal1", 1049.580, 37.500],
    ["TopMetal1", 1049.580, 187.500],
    ["TopMetal1", 1049.580, 337.500],
    ["TopMetal1", 1049.580, 487.500],
    ["TopMetal1", 1049.580, 637.500],
    ["TopMetal1", 1049.580, 787.500],
    ["TopMetal1", 1049.580, 937.500],
    ["TopMetal1", 1049.580, 1087.500],
    ["TopMetal1", 1049.580, 1237.500],
    ["TopMetal1", 1125.180, 37.500],
    ["TopMetal1", 1125.180, 187.500],
    ["TopMetal1", 1125.180, 337.500],
    ["TopMetal1", 1125.180, 487.500],
    ["TopMetal1", 1125.180, 637.500],
    ["TopMetal1", 1125.180, 787.500],
    ["TopMetal1", 1125.180, 937.500],
    ["TopMetal1", 1125.180, 1087.500],
    ["TopMetal1", 1125.180, 1237.500],
    ["TopMetal1", 1200.780, 37.500],
    ["TopMetal1", 1200.780, 187.500],
    ["TopMetal1", 1200.780, 337.500],
    ["TopMetal1", 1200.780, 487.500],
    ["TopMetal1", 1200.780, 637.500],
    ["TopMetal1", 1200.780, 787.500],
    ["TopMetal1", 1200.780, 937.500],
    ["TopMetal1", 1200.780, 1087.500],
    ["TopMetal1", 1200.780, 1237.500],
    ["TopMetal1", 1276.380, 37.500],
    ["TopMetal1", 1276.380, 187.500],
    ["TopMetal1", 1276.380, 337.500],
    ["TopMetal1", 1276.380, 487.500],
    ["TopMetal1", 1276.380, 637.500],
    ["TopMetal1", 1276.380, 787.500],
    ["TopMetal1", 1276.380, 937.500],
    ["TopMetal1", 1276.380, 1087.500],
    ["TopMetal1", 1276.380, 1237.500],
    ["TopMetal1", 1351.980, 37.500],
    ["TopMetal1", 1351.980, 187.500],
    ["TopMetal1", 1351.980, 337.500],
    ["TopMetal1", 1351.980, 487.500],
    ["TopMetal1", 1351.980, 637.500],
    ["TopMetal1", 1351.980, 787.500],
    ["TopMetal1", 1351.980, 937.500],
    ["TopMetal1", 1351.980, 1087.500],
    ["TopMetal1", 1351.980, 1237.500],
    ["TopMetal1", 1427.580, 37.500],
    ["TopMetal1", 1427.580, 187.500],
    ["TopMetal1", 1427.580, 337.500],
    ["TopMetal1", 1427.580, 487.500],
    ["TopMetal1", 1427.580, 637.500],
    ["TopMetal1", 1427.580, 787.500],
    ["TopMetal1", 1427.580, 937.500],
    ["TopMetal1", 1427.580, 1087.500],
    ["TopMetal1", 1427.580, 1237.500],
    ["TopMetal1", 1503.180, 37.500],
    ["TopMetal1", 1503.180, 187.500],
    ["TopMetal1", 1503.180, 337.500],
    ["TopMetal1", 1503.180, 487.500],
    ["TopMetal1", 1503.180, 637.500],
    ["TopMetal1", 1503.180, 787.500],
    ["TopMetal1", 1503.180, 937.500],
    ["TopMetal1", 1503.180, 1087.500],
    ["TopMetal1", 1503.180, 1237.500],
    ["TopMetal1", 1578.780, 37.500],
    ["TopMetal1", 1578.780, 187.500],
    ["TopMetal1", 1578.780, 337.500],
    ["TopMetal1", 1578.780, 487.500],
    ["TopMetal1", 1578.780, 637.500],
    ["TopMetal1", 1578.780, 787.500],
    ["TopMetal1", 1578.780, 937.500],
    ["TopMetal1", 1578.780, 1087.500],
    ["TopMetal1", 1578.780, 1237.500],
    ["TopMetal1", 1654.380, 37.500],
    ["TopMetal1", 1654.380, 187.500],
    ["TopMetal1", 1654.380, 337.500],
    ["TopMetal1", 1654.380, 487.500],
    ["TopMetal1", 1654.380, 637.500],
    ["TopMetal1", 1654.380, 787.500],
    ["TopMetal1", 1654.380, 937.500],
    ["TopMetal1", 1654.380, 1087.500],
    ["TopMetal1", 1654.380, 1237.500],
    ["TopMetal1", 1729.980, 37.500],
    ["TopMetal1", 1729.980, 187.500],
    ["TopMetal1", 1729.980, 337.500],
    ["TopMetal1", 1729.980, 487.500],
    ["TopMetal1", 1729.980, 637.500],
    ["TopMetal1", 1729.980, 787.500],
    ["TopMetal1", 1729.980, 937.500],
    ["TopMetal1", 1729.980, 1087.500],
    ["TopMetal1", 1729.980, 1237.500],
    ["TopMetal1", 1805.580, 37.500],
    ["TopMetal1", 1805.580, 187.500],
    ["TopMetal1", 1805.580, 337.500],
    ["TopMetal1", 1805.580, 487.500],
    ["TopMetal1", 1805.580, 637.500],
    ["TopMetal1", 1805.580, 787.500],
    ["TopMetal1", 1805.580, 937.500],
    ["TopMetal1", 1805.580, 1087.500],
    ["TopMetal1", 1805.580, 1237.500],
    ["TopMetal1", 1881.180, 37.500],
    ["TopMetal1", 1881.180, 187.500],
    ["TopMetal1", 1881.180, 337.500],
    ["TopMetal1", 1881.180, 487.500],
    ["TopMetal1", 1881.180, 637.500],
    ["TopMetal1", 1881.180, 787.500],
    ["TopMetal1", 1881.180, 937.500],
    ["TopMetal1", 1881.180, 1087.500],
    ["TopMetal1", 1881.180, 1237.500],
    ["TopMetal1", 1956.780, 37.500],
    ["TopMetal1", 1956.780, 187.500],
    ["TopMetal1", 1956.780, 337.500],
    ["TopMetal1", 1956.780, 487.500],
    ["TopMetal1", 1956.780, 637.500],
    ["TopMetal1", 1956.780, 787.500],
    ["TopMetal1", 1956.780, 937.500],
    ["TopMetal1", 1956.780, 1087.500],
    ["TopMetal1", 1956.780, 1237.500]
]
sources.VSS = [
    ["TopMetal1", 28.980, 112.500],
    ["TopMetal1", 28.980, 262.500],
    ["TopMetal1", 28.980, 412.500],
    ["TopMetal1", 28.980, 562.500],
    ["TopMetal1", 28.980, 712.500],
    ["TopMetal1", 28.980, 862.500],
    ["TopMetal1", 28.980, 1012.500],
    ["TopMetal1", 28.980, 1162.500],
    ["TopMetal1", 28.980, 1312.500],
    ["TopMetal1", 104.580, 112.500],
    ["TopMetal1", 104.580, 262.500],
    ["TopMetal1", 104.580, 412.500],
    ["TopMetal1", 104.580, 562.500],
    ["TopMetal1", 104.580, 712.500],
    ["TopMetal1", 104.580, 862.500],
    ["TopMetal1", 104.580, 1012.500],
    ["TopMetal1", 104.580, 1162.500],
    ["TopMetal1", 104.580, 1312.500],
    ["TopMetal1", 180.180, 112.500],
    ["TopMetal1", 180.180, 262.500],
    ["TopMetal1", 180.180, 412.500],
    ["TopMetal1", 180.180, 562.500],
    ["TopMetal1", 180.180, 712.500],
    ["TopMetal1", 180.180, 862.500],
    ["TopMetal1", 180.180, 1012.500],
    ["TopMetal1", 180.180, 1162.500],
    ["TopMetal1", 180.180, 1312.500],
    ["TopMetal1", 255.780, 112.500],
    ["TopMetal1", 255.780, 262.500],
    ["TopMetal1", 255.780, 412.500],
    ["TopMetal1", 255.780, 562.500],
    ["TopMetal1", 255.780, 712.500],
    ["TopMetal1", 255.780, 862.500],
    ["TopMetal1", 255.780, 1012.500],
    ["TopMetal1", 255.780, 1162.500],
    ["TopMetal1", 255.780, 1312.500],
    ["TopMetal1", 331.380, 112.500],
    ["TopMetal1", 331.380, 262.500],
    ["TopMetal1", 331.380, 412.500],
    ["TopMetal1", 331.380, 562.500],
    ["TopMetal1", 331.380, 712.500],
    ["TopMetal1", 331.380, 862.500],
    ["TopMetal1", 331.380, 1012.500],
    ["TopMetal1", 331.380, 1162.500],
    ["TopMetal1", 331.380, 1312.500],
    ["TopMetal1", 406.980, 112.500],
    ["TopMetal1", 406.980, 262.500],
    ["TopMetal1", 406.980, 412.500],
    ["TopMetal1", 406.980, 562.500],
    ["TopMetal1", 406.980, 712.500],
    ["TopMetal1", 406.980, 862.500],
    ["TopMetal1", 406.980, 1012.500],
    ["TopMetal1", 406.980, 1162.500],
    ["TopMetal1", 406.980, 1312.500],
    ["TopMetal1", 482.580, 112.500],
    ["TopMetal1", 482.580, 262.500],
    ["TopMetal1", 482.580, 412.500],
    ["TopMetal1", 482.580, 562.500],
    ["TopMetal1", 482.580, 712.500],
    ["TopMetal1", 482.580, 862.500],
    ["TopMetal1", 482.580, 1012.500],
    ["TopMetal1", 482.580, 1162.500],
    ["TopMetal1", 482.580, 1312.500],
    ["TopMetal1", 558.180, 112.500],
    ["TopMetal1", 558.180, 262.500],
    ["TopMetal1", 558.180, 412.500],
    ["TopMetal1", 558.180, 562.500],
    ["TopMetal1", 558.180, 712.500],
    ["TopMetal1", 558.180, 862.500],
    ["TopMetal1", 558.180, 1012.500],
    ["TopMetal1", 558.180, 1162.500],
    ["TopMetal1", 558.180, 1312.500],
    ["TopMetal1", 633.780, 112.500],
    ["TopMetal1", 633.780, 262.500],
    ["TopMetal1", 633.780, 412.500],
    ["TopMetal1", 633.780, 562.500],
    ["TopMetal1", 633.780, 712.500],
    ["TopMetal1", 633.780, 862.500],
    ["TopMetal1", 633.780, 1012.500],
    ["TopMetal1", 633.780, 1162.500],
    ["TopMetal1", 633.780, 1312.500],
    ["TopMetal1", 709.380, 112.500],
    ["TopMetal1", 709.380, 262.500],
    ["TopMetal1", 709.380, 412.500],
    ["TopMetal1", 709.380, 562.500],
    ["TopMetal1", 709.380, 712.500],
    ["TopMetal1", 709.380, 862.500],
    ["TopMetal1", 709.380, 1012.500],
    ["TopMetal1", 709.380, 1162.500],
    ["TopMetal1", 709.380, 1312.500],
    ["TopMetal1", 784.980, 112.500],
    ["TopMetal1", 784.980, 262.500],
    ["TopMetal1", 784.980, 412.500],
    ["TopMetal1", 784.980, 562.500],
    ["TopMetal1", 784.980, 712.500],
    ["TopMetal1", 784.980, 862.500],
    ["TopMetal1", 784.980, 1012.500],
    ["TopMetal1", 784.980, 1162.500],
    ["TopMetal1", 784.980, 1312.500],
    ["TopMetal1", 860.580, 112.500],
    ["TopMetal1", 860.580, 262.500],
    ["TopMetal1", 860.580, 412.500],
    ["TopMetal1", 860.580, 562.500],
    ["TopMetal1", 860.580, 712.500],
    ["TopMetal1", 860.580, 862.500],
    ["TopMetal1", 860.580, 1012.500],
    ["TopMetal1", 860.580, 1162.500],
    ["TopMetal1", 860.580, 1312.500],
    ["TopMetal1", 936.180, 112.500],
    ["TopMetal1", 936.180, 262.500],
    ["TopMetal1", 936.180, 412.500],
    ["TopMetal1", 936.180, 562.500],
    ["TopMetal1", 936.180, 712.500],
    ["TopMetal1", 936.180, 862.500],
    ["TopMetal1", 936.180, 1012.500],
    ["TopMetal1", 936.180, 1162.500],
    ["TopMetal1", 936.180, 1312.500],
    ["TopMetal1", 1011.780, 112.500],
    ["TopMetal1", 1011.780, 262.500],
    ["TopMetal1", 1011.780, 412.500],
    ["TopMetal1", 1011.780, 562.500],
    ["TopMetal1", 1011.780, 712.500],
    ["TopMetal1", 1011.780, 862.500],
    ["TopMetal1", 1011.780, 1012.500],
    ["TopMetal1", 1011.780, 1162.500],
    ["TopMetal1", 1011.780, 1312.500],
    ["TopMetal1", 1087.380, 112.500],
    ["TopMetal1", 1087.380, 262.500],
    ["TopMetal1", 1087.380, 412.500],
    ["TopMetal1", 1087.380, 562.500],
    ["TopMetal1", 1087.380, 712.500],
    ["TopMetal1", 1087.380, 862.500],
    ["TopMetal1", 1087.380, 1012.500],
    ["TopMetal1", 1087.380, 1162.500],
    ["TopMetal1", 1087.380, 1312.500],
    ["TopMetal1", 1162.980, 112.500],
    ["TopMetal1", 1162.980, 262.500],
    ["TopMetal1", 1162.980, 412.500],
    ["TopMetal1", 1162.980, 562.500],
    ["TopMetal1", 1162.980, 712.500],
    ["TopMetal1", 1162.980, 862.500],
    ["TopMetal1", 1162.980, 1012.500],
    ["TopMetal1", 1162.980, 1162.500],
    ["TopMetal1", 1162.980, 1312.500],
    ["TopMetal1", 1238.580, 112.500],
    ["TopMetal1", 1238.580, 262.500],
    ["TopMetal1", 1238.580, 412.500],
    ["TopMetal1", 1238.580, 562.500],
    ["TopMetal1", 1238.580, 712.500],
    ["TopMetal1", 1238.580, 862.500],
    ["TopMetal1", 1238.580, 1012.500],
    ["TopMetal1", 1238.580, 1162.500],
    ["TopMetal1", 1238.580, 1312.500],
    ["TopMetal1", 1314.180, 112.500],
    ["TopMetal1", 1314.180, 262.500],
    ["TopMetal1", 1314.180, 412.500],
    ["TopMetal1", 1314.180, 562.500],
    ["TopMetal1", 1314.180, 712.500],
    ["TopMetal1", 1314.180, 862.500],
    ["TopMetal1", 1314.180, 1012.500],
    ["TopMetal1", 1314.180, 1162.500],
    ["TopMetal1", 1314.180, 1312.500],
    ["TopMetal1", 1389.780, 112.500],
    ["TopMetal1", 1389.780, 262.500],
    ["TopMetal1", 1389.780, 412.500],
    ["TopMetal1", 1389.780, 562.500],
    ["TopMetal1", 1389.780, 712.500],
    ["TopMetal1", 1389.780, 862.500],
    ["TopMetal1", 1389.780, 1012.500],
    ["TopMetal1", 1389.780, 1162.500],
    ["TopMetal1", 1389.780, 1312.500],
    ["TopMetal1", 1465.380, 112.500],
    ["TopMetal1", 1465.380, 262.500],
    ["TopMetal1", 1465.380, 412.500],
    ["TopMetal1", 1465.380, 562.500],
    ["TopMetal1", 1465.380, 712.500],
    ["TopMetal1", 1465.380, 862.500],
    ["TopMetal1", 1465.380, 1012.500],
    ["TopMetal1", 1465.380, 1162.500],
    ["TopMetal1", 1465.380, 1312.500],
    ["TopMetal1", 1540.980, 112.500],
    ["TopMetal1", 1540.980, 262.500],
    ["TopMetal1", 1540.980, 412.500],
    ["TopMetal1", 1540.980, 562.500],
    ["TopMetal1", 1540.980, 712.500],
    ["TopMetal1", 1540.980, 862.500],
    ["TopMetal1", 1540.980, 1012.500],
    ["TopMetal1", 1540.980, 1162.500],
    ["TopMetal1", 1540.980, 1312.500],
    ["TopMetal1", 1616.580, 112.500],
    ["TopMetal1", 1616.580, 262.500],
    ["TopMetal1", 1616.580, 412.500],
    ["TopMetal1", 1616.580, 562.500],
    ["TopMetal1", 1616.580, 712.500],
    ["TopMetal1", 1616.580, 862.500],
    ["TopMetal1", 1616.580, 1012.500],
    ["TopMetal1", 1616.580, 1162.500],
    ["TopMetal1", 1616.580, 1312.500],
    ["TopMetal1", 1692.180, 112.500],
    ["TopMetal1", 1692.180, 262.500],
    ["TopMetal1", 1692.180, 412.500],
    ["TopMetal1", 1692.180, 562.500],
    ["TopMetal1", 1692.180, 712.500],
    ["TopMetal1", 1692.180, 862.500],
    ["TopMetal1", 1692.180, 1012.500],
    ["TopMetal1", 1692.180, 1162.500],
    ["TopMetal1", 1692.180, 1312.500],
    ["TopMetal1", 1767.780, 112.500],
    ["TopMetal1", 1767.780, 262.500],
    ["TopMetal1", 1767.780, 412.500],
    ["TopMetal1", 1767.780, 562.500],
    ["TopMetal1", 1767.780, 712.500],
    ["TopMetal1", 1767.780, 862.500],
    ["TopMetal1", 1767.780, 1012.500],
    ["TopMetal1", 1767.780, 1162.500],
    ["TopMetal1", 1767.780, 1312.500],
    ["TopMetal1", 1843.380, 112.500],
    ["TopMetal1", 1843.380, 262.500],
    ["TopMetal1", 1843.380, 412.500],
    ["TopMetal1", 1843.380, 562.500],
    ["TopMetal1", 1843.380, 712.500],
    ["TopMetal1", 1843.380, 862.500],
    ["TopMetal1", 1843.380, 1012.500],
    ["TopMetal1", 1843.380, 1162.500],
    ["TopMetal1", 1843.380, 1312.500],
    ["TopMetal1", 1918.980, 112.500],
    ["TopMetal1", 1918.980, 262.500],
    ["TopMetal1", 1918.980, 412.500],
    ["TopMetal1", 1918.980, 562.500],
    ["TopMetal1", 1918.980, 712.500],
    ["TopMetal1", 1918.980, 862.500],
    ["TopMetal1", 1918.980, 1012.500],
    ["TopMetal1", 1918.980, 1162.500],
    ["TopMetal1", 1918.980, 1312.500],
    ["TopMetal1", 1994.580, 112.500],
    ["TopMetal1", 1994.580, 262.500],
    ["TopMetal1", 1994.580, 412.500],
    ["TopMetal1", 1994.580, 562.500],
    ["TopMetal1", 1994.580, 712.500],
    ["TopMetal1", 1994.580, 862.500],
    ["TopMetal1", 1994.580, 1012.500],
    ["TopMetal1", 1994.580, 1162.500],
    ["TopMetal1", 1994.580, 1312.500]
]

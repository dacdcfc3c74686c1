# -----------------------------------------------------------------------------
# sve.toml  Sign-off configuration of the SVE engine
# -----------------------------------------------------------------------------
include = "signoff/sve.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/sve/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/sve/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/sve/base/6_final.gds"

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
from   = ["ctrl_enable", "apb_running", "clear_request", "snapshot_acknowledge"]
reason = "levels from the pclk side, each through a two-flop synchronizer into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["core_running", "clear_acknowledge", "snapshot_request"]
reason = "levels from the clk_core side, each through a two-flop synchronizer into pclk"

[[crossing]]
scheme = "qualified"
from   = ["snapshot_chips", "snapshot_records", "snapshot_framing", "snapshot_last_id",
          "snapshot_range0", "snapshot_range1", "snapshot_range2", "snapshot_busy"]
reason = "status snapshot held stable from the request until the synchronized acknowledge returns, and loaded in pclk only on the synchronized request"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Feed points where the chip's TopMetal2 straps, 150 um apart, cross the block's
# TopMetal1 straps. Written by 'make power-sources'; rerun it when the die changes.
[power]
sources.VDD = [
    ["TopMetal1", 66.300, 37.500],
    ["TopMetal1", 66.300, 187.500],
    ["TopMetal1", 66.300, 337.500],
    ["TopMetal1", 66.300, 487.500],
    ["TopMetal1", 66.300, 637.500],
    ["TopMetal1", 66.300, 787.500],
    ["TopMetal1", 66.300, 937.500],
    ["TopMetal1", 66.300, 1087.500],
    ["TopMetal1", 66.300, 1237.500],
    ["TopMetal1", 141.900, 37.500],
    ["TopMetal1", 141.900, 187.500],
    ["TopMetal1", 141.900, 337.500],
    ["TopMetal1", 141.900, 487.500],
    ["TopMetal1", 141.900, 637.500],
    ["TopMetal1", 141.900, 787.500],
    ["TopMetal1", 141.900, 937.500],
    ["TopMetal1", 141.900, 1087.500],
    ["TopMetal1", 141.900, 1237.500],
    ["TopMetal1", 217.500, 37.500],
    ["TopMetal1", 217.500, 187.500],
    ["TopMetal1", 217.500, 337.500],
    ["TopMetal1", 217.500, 487.500],
    ["TopMetal1", 217.500, 637.500],
    ["TopMetal1", 217.500, 787.500],
    ["TopMetal1", 217.500, 937.500],
    ["TopMetal1", 217.500, 1087.500],
    ["TopMetal1", 217.500, 1237.500],
    ["TopMetal1", 293.100, 37.500],
    ["TopMetal1", 293.100, 187.500],
    ["TopMetal1", 293.100, 337.500],
    ["TopMetal1", 293.100, 487.500],
    ["TopMetal1", 293.100, 637.500],
    ["TopMetal1", 293.100, 787.500],
    ["TopMetal1", 293.100, 937.500],
    ["TopMetal1", 293.100, 1087.500],
    ["TopMetal1", 293.100, 1237.500],
    ["TopMetal1", 368.700, 37.500],
    ["TopMetal1", 368.700, 187.500],
    ["TopMetal1", 368.700, 337.500],
    ["TopMetal1", 368.700, 487.500],
    ["TopMetal1", 368.700, 637.500],
    ["TopMetal1", 368.700, 787.500],
    ["TopMetal1", 368.700, 937.500],
    ["TopMetal1", 368.700, 1087.500],
    ["TopMetal1", 368.700, 1237.500],
    ["TopMetal1", 444.300, 37.500],
    ["TopMetal1", 444.300, 187.500],
    ["TopMetal1", 444.300, 337.500],
    ["TopMetal1", 444.300, 487.500],
    ["TopMetal1", 444.300, 637.500],
    ["TopMetal1", 444.300, 787.500],
    ["TopMetal1", 444.300, 937.500],
    ["TopMetal1", 444.300, 1087.500],
    ["TopMetal1", 444.300, 1237.500],
    ["TopMetal1", 519.900, 37.500],
    ["TopMetal1", 519.900, 187.500],
    ["TopMetal1", 519.900, 337.500],
    ["TopMetal1", 519.900, 487.500],
    ["TopMetal1", 519.900, 637.500],
    ["TopMetal1", 519.900, 787.500],
    ["TopMetal1", 519.900, 937.500],
    ["TopMetal1", 519.900, 1087.500],
    ["TopMetal1", 519.900, 1237.500],
    ["TopMetal1", 595.500, 37.500],
    ["TopMetal1", 595.500, 187.500],
    ["TopMetal1", 595.500, 337.500],
    ["TopMetal1", 595.500, 487.500],
    ["TopMetal1", 595.500, 637.500],
    ["TopMetal1", 595.500, 787.500],
    ["TopMetal1", 595.500, 937.500],
    ["TopMetal1", 595.500, 1087.500],
    ["TopMetal1", 595.500, 1237.500],
    ["TopMetal1", 671.100, 37.500],
    ["TopMetal1", 671.100, 187.500],
    ["TopMetal1", 671.100, 337.500],
    ["TopMetal1", 671.100, 487.500],
    ["TopMetal1", 671.100, 637.500],
    ["TopMetal1", 671.100, 787.500],
    ["TopMetal1", 671.100, 937.500],
    ["TopMetal1", 671.100, 1087.500],
    ["TopMetal1", 671.100, 1237.500],
    ["TopMetal1", 746.700, 37.500],
    ["TopMetal1", 746.700, 187.500],
    ["TopMetal1", 746.700, 337.500],
    ["TopMetal1", 746.700, 487.500],
    ["TopMetal1", 746.700, 637.500],
    ["TopMetal1", 746.700, 787.500],
    ["TopMetal1", 746.700, 937.500],
    ["TopMetal1", 746.700, 1087.500],
    ["TopMetal1", 746.700, 1237.500],
    ["TopMetal1", 822.300, 37.500],
    ["TopMetal1", 822.300, 187.500],
    ["TopMetal1", 822.300, 337.500],
    ["TopMetal1", 822.300, 487.500],
    ["TopMetal1", 822.300, 637.500],
    ["TopMetal1", 822.300, 787.500],
    ["TopMetal1", 822.300, 937.500],
    ["TopMetal1", 822.300, 1087.500],
    ["TopMetal1", 822.300, 1237.500],
    ["TopMetal1", 897.900, 37.500],
    ["TopMetal1", 897.900, 187.500],
    ["TopMetal1", 897.900, 337.500],
    ["TopMetal1", 897.900, 487.500],
    ["TopMetal1", 897.900, 637.500],
    ["TopMetal1", 897.900, 787.500],
    ["TopMetal1", 897.900, 937.500],
    ["TopMetal1", 897.900, 1087.500],
    ["TopMetal1", 897.900, 1237.500],
    ["TopMetal1", 973.500, 37.500],
    ["TopMetal1", 973.500, 187.500],
    ["TopMetal1", 973.500, 337.500],
    ["TopMetal1", 973.500, 487.500],
    ["TopMetal1", 973.500, 637.500],
    ["TopMetal1", 973.500, 787.500],
    ["TopMetal1", 973.500, 937.500],
    ["TopMetal1", 973.500, 1087.500],
    ["TopMetal1", 973.500, 1237.500],
    ["TopMetal1", 1049.100, 37.500],
    ["TopMetal1", 1049.100, 187.500],
    ["TopMetal1", 1049.100, 337.500],
    ["TopMetal1", 1049.100, 487.500],
    ["TopMetal1", 1049.100, 637.500],
    ["TopMetal1", 1049.100, 787.500],
    ["TopMetal1", 1049.100, 937.500],
    ["TopMetal1", 1049.100, 1087.500],
    ["TopMetal1", 1049.100, 1237.500],
    ["TopMetal1", 1124.700, 37.500],
    ["TopMetal1", 1124.700, 187.500],
    ["TopMetal1", 1124.700, 337.500],
    ["TopMetal1", 1124.700, 487.500],
    ["TopMetal1", 1124.700, 637.500],
    ["TopMetal1", 1124.700, 787.500],
    ["TopMetal1", 1124.700, 937.500],
    ["TopMetal1", 1124.700, 1087.500],
    ["TopMetal1", 1124.700, 1237.500],
    ["TopMetal1", 1200.300, 37.500],
    ["TopMetal1", 1200.300, 187.500],
    ["TopMetal1", 1200.300, 337.500],
    ["TopMetal1", 1200.300, 487.500],
    ["TopMetal1", 1200.300, 637.500],
    ["TopMetal1", 1200.300, 787.500],
    ["TopMetal1", 1200.300, 937.500],
    ["TopMetal1", 1200.300, 1087.500],
    ["TopMetal1", 1200.300, 1237.500],
    ["TopMetal1", 1275.900, 37.500],
    ["TopMetal1", 1275.900, 187.500],
    ["TopMetal1", 1275.900, 337.500],
    ["TopMetal1", 1275.900, 487.500],
    ["TopMetal1", 1275.900, 637.500],
    ["TopMetal1", 1275.900, 787.500],
    ["TopMetal1", 1275.900, 937.500],
    ["TopMetal1", 1275.900, 1087.500],
    ["TopMetal1", 1275.900, 1237.500],
    ["TopMetal1", 1351.500, 37.500],
    ["TopMetal1", 1351.500, 187.500],
    ["TopMetal1", 1351.500, 337.500],
    ["TopMetal1", 1351.500, 487.500],
    ["TopMetal1", 1351.500, 637.500],
    ["TopMetal1", 1351.500, 787.500],
    ["TopMetal1", 1351.500, 937.500],
    ["TopMetal1", 1351.500, 1087.500],
    ["TopMetal1", 1351.500, 1237.500],
    ["TopMetal1", 1427.100, 37.500],
    ["TopMetal1", 1427.100, 187.500],
    ["TopMetal1", 1427.100, 337.500],
    ["TopMetal1", 1427.100, 487.500],
    ["TopMetal1", 1427.100, 637.500],
    ["TopMetal1", 1427.100, 787.500],
    ["TopMetal1", 1427.100, 937.500],
    ["TopMetal1", 1427.100, 1087.500],
    ["TopMetal1", 1427.100, 1237.500],
    ["TopMetal1", 1502.700, 37.500],
    ["TopMetal1", 1502.700, 187.500],
    ["TopMetal1", 1502.700, 337.500],
    ["TopMetal1", 1502.700, 487.500],
    ["TopMetal1", 1502.700, 637.500],
    ["TopMetal1", 1502.700, 787.500],
    ["TopMetal1", 1502.700, 937.500],
    ["TopMetal1", 1502.700, 1087.500],
    ["TopMetal1", 1502.700, 1237.500],
    ["TopMetal1", 1578.300, 37.500],
    ["TopMetal1", 1578.300, 187.500],
    ["TopMetal1", 1578.300, 337.500],
    ["TopMetal1", 1578.300, 487.500],
    ["TopMetal1", 1578.300, 637.500],
    ["TopMetal1", 1578.300, 787.500],
    ["TopMetal1", 1578.300, 937.500],
    ["TopMetal1", 1578.300, 1087.500],
    ["TopMetal1", 1578.300, 1237.500],
    ["TopMetal1", 1653.900, 37.500],
    ["TopMetal1", 1653.900, 187.500],
    ["TopMetal1", 1653.900, 337.500],
    ["TopMetal1", 1653.900, 487.500],
    ["TopMetal1", 1653.900, 637.500],
    ["TopMetal1", 1653.900, 787.500],
    ["TopMetal1", 1653.900, 937.500],
    ["TopMetal1", 1653.900, 1087.500],
    ["TopMetal1", 1653.900, 1237.500],
    ["TopMetal1", 1729.500, 37.500],
    ["TopMetal1", 1729.500, 187.500],
    ["TopMetal1", 1729.500, 337.500],
    ["TopMetal1", 1729.500, 487.500],
    ["TopMetal1", 1729.500, 637.500],
    ["TopMetal1", 1729.500, 787.500],
    ["TopMetal1", 1729.500, 937.500],
    ["TopMetal1", 1729.500, 1087.500],
    ["TopMetal1", 1729.500, 1237.500],
    ["TopMetal1", 1805.100, 37.500],
    ["TopMetal1", 1805.100, 187.500],
    ["TopMetal1", 1805.100, 337.500],
    ["TopMetal1", 1805.100, 487.500],
    ["TopMetal1", 1805.100, 637.500],
    ["TopMetal1", 1805.100, 787.500],
    ["TopMetal1", 1805.100, 937.500],
    ["TopMetal1", 1805.100, 1087.500],
    ["TopMetal1", 1805.100, 1237.500],
    ["TopMetal1", 1880.700, 37.500],
    ["TopMetal1", 1880.700, 187.500],
    ["TopMetal1", 1880.700, 337.500],
    ["TopMetal1", 1880.700, 487.500],
    ["TopMetal1", 1880.700, 637.500],
    ["TopMetal1", 1880.700, 787.500],
    ["TopMetal1", 1880.700, 937.500],
    ["TopMetal1", 1880.700, 1087.500],
    ["TopMetal1", 1880.700, 1237.500],
    ["TopMetal1", 1956.300, 37.500],
    ["TopMetal1", 1956.300, 187.500],
    ["TopMetal1", 1956.300, 337.500],
    ["TopMetal1", 1956.300, 487.500],
    ["TopMetal1", 1956.300, 637.500],
    ["TopMetal1", 1956.300, 787.500],
    ["TopMetal1", 1956.300, 937.500],
    ["TopMetal1", 1956.300, 1087.500],
    ["TopMetal1", 1956.300, 1237.500],
    ["TopMetal1", 2031.900, 37.500],
    ["TopMetal1", 2031.900, 187.500],
    ["TopMetal1", 2031.900, 337.500],
    ["TopMetal1", 2031.900, 487.500],
    ["TopMetal1", 2031.900, 637.500],
    ["TopMetal1", 2031.900, 787.500],
    ["TopMetal1", 2031.900, 937.500],
    ["TopMetal1", 2031.900, 1087.500],
    ["TopMetal1", 2031.900, 1237.500]
]
sources.VSS = [
    ["TopMetal1", 28.500, 112.500],
    ["TopMetal1", 28.500, 262.500],
    ["TopMetal1", 28.500, 412.500],
    ["TopMetal1", 28.500, 562.500],
    ["TopMetal1", 28.500, 712.500],
    ["TopMetal1", 28.500, 862.500],
    ["TopMetal1", 28.500, 1012.500],
    ["TopMetal1", 28.500, 1162.500],
    ["TopMetal1", 28.500, 1312.500],
    ["TopMetal1", 104.100, 112.500],
    ["TopMetal1", 104.100, 262.500],
    ["TopMetal1", 104.100, 412.500],
    ["TopMetal1", 104.100, 562.500],
    ["TopMetal1", 104.100, 712.500],
    ["TopMetal1", 104.100, 862.500],
    ["TopMetal1", 104.100, 1012.500],
    ["TopMetal1", 104.100, 1162.500],
    ["TopMetal1", 104.100, 1312.500],
    ["TopMetal1", 179.700, 112.500],
    ["TopMetal1", 179.700, 262.500],
    ["TopMetal1", 179.700, 412.500],
    ["TopMetal1", 179.700, 562.500],
    ["TopMetal1", 179.700, 712.500],
    ["TopMetal1", 179.700, 862.500],
    ["TopMetal1", 179.700, 1012.500],
    ["TopMetal1", 179.700, 1162.500],
    ["TopMetal1", 179.700, 1312.500],
    ["TopMetal1", 255.300, 112.500],
    ["TopMetal1", 255.300, 262.500],
    ["TopMetal1", 255.300, 412.500],
    ["TopMetal1", 255.300, 562.500],
    ["TopMetal1", 255.300, 712.500],
    ["TopMetal1", 255.300, 862.500],
    ["TopMetal1", 255.300, 1012.500],
    ["TopMetal1", 255.300, 1162.500],
    ["TopMetal1", 255.300, 1312.500],
    ["TopMetal1", 330.900, 112.500],
    ["TopMetal1", 330.900, 262.500],
    ["TopMetal1", 330.900, 412.500],
    ["TopMetal1", 330.900, 562.500],
    ["TopMetal1", 330.900, 712.500],
    ["TopMetal1", 330.900, 862.500],
    ["TopMetal1", 330.900, 1012.500],
    ["TopMetal1", 330.900, 1162.500],
    ["TopMetal1", 330.900, 1312.500],
    ["TopMetal1", 406.500, 112.500],
    ["TopMetal1", 406.500, 262.500],
    ["TopMetal1", 406.500, 412.500],
    ["TopMetal1", 406.500, 562.500],
    ["TopMetal1", 406.500, 712.500],
    ["TopMetal1", 406.500, 862.500],
    ["TopMetal1", 406.500, 1012.500],
    ["TopMetal1", 406.500, 1162.500],
    ["TopMetal1", 406.500, 1312.500],
    ["TopMetal1", 482.100, 112.500],
    ["TopMetal1", 482.100, 262.500],
    ["TopMetal1", 482.100, 412.500],
    ["TopMetal1", 482.100, 562.500],
    ["TopMetal1", 482.100, 712.500],
    ["TopMetal1", 482.100, 862.500],
    ["TopMetal1", 482.100, 1012.500],
    ["TopMetal1", 482.100, 1162.500],
    ["TopMetal1", 482.100, 1312.500],
    ["TopMetal1", 557.700, 112.500],
    ["TopMetal1", 557.700, 262.500],
    ["TopMetal1", 557.700, 412.500],
    ["TopMetal1", 557.700, 562.500],
    ["TopMetal1", 557.700, 712.500],
    ["TopMetal1", 557.700, 862.500],
    ["TopMetal1", 557.700, 1012.500],
    ["TopMetal1", 557.700, 1162.500],
    ["TopMetal1", 557.700, 1312.500],
    ["TopMetal1", 633.300, 112.500],
    ["TopMetal1", 633.300, 262.500],
    ["TopMetal1", 633.300, 412.500],
    ["TopMetal1", 633.300, 562.500],
    ["TopMetal1", 633.300, 712.500],
    ["TopMetal1", 633.300, 862.500],
    ["TopMetal1", 633.300, 1012.500],
    ["TopMetal1", 633.300, 1162.500],
    ["TopMetal1", 633.300, 1312.500],
    ["TopMetal1", 708.900, 112.500],
    ["TopMetal1", 708.900, 262.500],
    ["TopMetal1", 708.900, 412.500],
    ["TopMetal1", 708.900, 562.500],
    ["TopMetal1", 708.900, 712.500],
    ["TopMetal1", 708.900, 862.500],
    ["TopMetal1", 708.900, 1012.500],
    ["TopMetal1", 708.900, 1162.500],
    ["TopMetal1", 708.900, 1312.500],
    ["TopMetal1", 784.500, 112.500],
    ["TopMetal1", 784.500, 262.500],
    ["TopMetal1", 784.500, 412.500],
    ["TopMetal1", 784.500, 562.500],
    ["TopMetal1", 784.500, 712.500],
    ["TopMetal1", 784.500, 862.500],
    ["TopMetal1", 784.500, 1012.500],
    ["TopMetal1", 784.500, 1162.500],
    ["TopMetal1", 784.500, 1312.500],
    ["TopMetal1", 860.100, 112.500],
    ["TopMetal1", 860.100, 262.500],
    ["TopMetal1", 860.100, 412.500],
    ["TopMetal1", 860.100, 562.500],
    ["TopMetal1", 860.100, 712.500],
    ["TopMetal1", 860.100, 862.500],
    ["TopMetal1", 860.100, 1012.500],
    ["TopMetal1", 860.100, 1162.500],
    ["TopMetal1", 860.100, 1312.500],
    ["TopMetal1", 935.700, 112.500],
    ["TopMetal1", 935.700, 262.500],
    ["TopMetal1", 935.700, 412.500],
    ["TopMetal1", 935.700, 562.500],
    ["TopMetal1", 935.700, 712.500],
    ["TopMetal1", 935.700, 862.500],
    ["TopMetal1", 935.700, 1012.500],
    ["TopMetal1", 935.700, 1162.500],
    ["TopMetal1", 935.700, 1312.500],
    ["TopMetal1", 1011.300, 112.500],
    ["TopMetal1", 1011.300, 262.500],
    ["TopMetal1", 1011.300, 412.500],
    ["TopMetal1", 1011.300, 562.500],
    ["TopMetal1", 1011.300, 712.500],
    ["TopMetal1", 1011.300, 862.500],
    ["TopMetal1", 1011.300, 1012.500],
    ["TopMetal1", 1011.300, 1162.500],
    ["TopMetal1", 1011.300, 1312.500],
    ["TopMetal1", 1086.900, 112.500],
    ["TopMetal1", 1086.900, 262.500],
    ["TopMetal1", 1086.900, 412.500],
    ["TopMetal1", 1086.900, 562.500],
    ["TopMetal1", 1086.900, 712.500],
    ["TopMetal1", 1086.900, 862.500],
    ["TopMetal1", 1086.900, 1012.500],
    ["TopMetal1", 1086.900, 1162.500],
    ["TopMetal1", 1086.900, 1312.500],
    ["TopMetal1", 1162.500, 112.500],
    ["TopMetal1", 1162.500, 262.500],
    ["TopMetal1", 1162.500, 412.500],
    ["TopMetal1", 1162.500, 562.500],
    ["TopMetal1", 1162.500, 712.500],
    ["TopMetal1", 1162.500, 862.500],
    ["TopMetal1", 1162.500, 1012.500],
    ["TopMetal1", 1162.500, 1162.500],
    ["TopMetal1", 1162.500, 1312.500],
    ["TopMetal1", 1238.100, 112.500],
    ["TopMetal1", 1238.100, 262.500],
    ["TopMetal1", 1238.100, 412.500],
    ["TopMetal1", 1238.100, 562.500],
    ["TopMetal1", 1238.100, 712.500],
    ["TopMetal1", 1238.100, 862.500],
    ["TopMetal1", 1238.100, 1012.500],
    ["TopMetal1", 1238.100, 1162.500],
    ["TopMetal1", 1238.100, 1312.500],
    ["TopMetal1", 1313.700, 112.500],
    ["TopMetal1", 1313.700, 262.500],
    ["TopMetal1", 1313.700, 412.500],
    ["TopMetal1", 1313.700, 562.500],
    ["TopMetal1", 1313.700, 712.500],
    ["TopMetal1", 1313.700, 862.500],
    ["TopMetal1", 1313.700, 1012.500],
    ["TopMetal1", 1313.700, 1162.500],
    ["TopMetal1", 1313.700, 1312.500],
    ["TopMetal1", 1389.300, 112.500],
    ["TopMetal1", 1389.300, 262.500],
    ["TopMetal1", 1389.300, 412.500],
    ["TopMetal1", 1389.300, 562.500],
    ["TopMetal1", 1389.300, 712.500],
    ["TopMetal1", 1389.300, 862.500],
    ["TopMetal1", 1389.300, 1012.500],
    ["TopMetal1", 1389.300, 1162.500],
    ["TopMetal1", 1389.300, 1312.500],
    ["TopMetal1", 1464.900, 112.500],
    ["TopMetal1", 1464.900, 262.500],
    ["TopMetal1", 1464.900, 412.500],
    ["TopMetal1", 1464.900, 562.500],
    ["TopMetal1", 1464.900, 712.500],
    ["TopMetal1", 1464.900, 862.500],
    ["TopMetal1", 1464.900, 1012.500],
    ["TopMetal1", 1464.900, 1162.500],
    ["TopMetal1", 1464.900, 1312.500],
    ["TopMetal1", 1540.500, 112.500],
    ["TopMetal1", 1540.500, 262.500],
    ["TopMetal1", 1540.500, 412.500],
    ["TopMetal1", 1540.500, 562.500],
    ["TopMetal1", 1540.500, 712.500],
    ["TopMetal1", 1540.500, 862.500],
    ["TopMetal1", 1540.500, 1012.500],
    ["TopMetal1", 1540.500, 1162.500],
    ["TopMetal1", 1540.500, 1312.500],
    ["TopMetal1", 1616.100, 112.500],
    ["TopMetal1", 1616.100, 262.500],
    ["TopMetal1", 1616.100, 412.500],
    ["TopMetal1", 1616.100, 562.500],
    ["TopMetal1", 1616.100, 712.500],
    ["TopMetal1", 1616.100, 862.500],
    ["TopMetal1", 1616.100, 1012.500],
    ["TopMetal1", 1616.100, 1162.500],
    ["TopMetal1", 1616.100, 1312.500],
    ["TopMetal1", 1691.700, 112.500],
    ["TopMetal1", 1691.700, 262.500],
    ["TopMetal1", 1691.700, 412.500],
    ["TopMetal1", 1691.700, 562.500],
    ["TopMetal1", 1691.700, 712.500],
    ["TopMetal1", 1691.700, 862.500],
    ["TopMetal1", 1691.700, 1012.500],
    ["TopMetal1", 1691.700, 1162.500],
    ["TopMetal1", 1691.700, 1312.500],
    ["TopMetal1", 1767.300, 112.500],
    ["TopMetal1", 1767.300, 262.500],
    ["TopMetal1", 1767.300, 412.500],
    ["TopMetal1", 1767.300, 562.500],
    ["TopMetal1", 1767.300, 712.500],
    ["TopMetal1", 1767.300, 862.500],
    ["TopMetal1", 1767.300, 1012.500],
    ["TopMetal1", 1767.300, 1162.500],
    ["TopMetal1", 1767.300, 1312.500],
    ["TopMetal1", 1842.900, 112.500],
    ["TopMetal1", 1842.900, 262.500],
    ["TopMetal1", 1842.900, 412.500],
    ["TopMetal1", 1842.900, 562.500],
    ["TopMetal1", 1842.900, 712.500],
    ["TopMetal1", 1842.900, 862.500],
    ["TopMetal1", 1842.900, 1012.500],
    ["TopMetal1", 1842.900, 1162.500],
    ["TopMetal1", 1842.900, 1312.500],
    ["TopMetal1", 1918.500, 112.500],
    ["TopMetal1", 1918.500, 262.500],
    ["TopMetal1", 1918.500, 412.500],
    ["TopMetal1", 1918.500, 562.500],
    ["TopMetal1", 1918.500, 712.500],
    ["TopMetal1", 1918.500, 862.500],
    ["TopMetal1", 1918.500, 1012.500],
    ["TopMetal1", 1918.500, 1162.500],
    ["TopMetal1", 1918.500, 1312.500],
    ["TopMetal1", 1994.100, 112.500],
    ["TopMetal1", 1994.100, 262.500],
    ["TopMetal1", 1994.100, 412.500],
    ["TopMetal1", 1994.100, 562.500],
    ["TopMetal1", 1994.100, 712.500],
    ["TopMetal1", 1994.100, 862.500],
    ["TopMetal1", 1994.100, 1012.500],
    ["TopMetal1", 1994.100, 1162.500],
    ["TopMetal1", 1994.100, 1312.500]
]

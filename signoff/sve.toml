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

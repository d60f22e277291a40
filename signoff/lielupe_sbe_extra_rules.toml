# lielupe-sbe: the kit's DRC deck with its extra rules, on the final GDS
#
# The everyday configuration (lielupe_sbe.toml) leaves the extra rules out,
# as a release of over 10,000 cells does, since they run for over an hour on
# this die. This configuration runs only the layout decks with them, in a
# folder of its own:
#
#   signoff run signoff/lielupe_sbe_extra_rules.toml --only drc --out build/signoff_extra_rules
#
# The derivative has a configuration of its own,
# lielupe_sbe_d64_extra_rules.toml.

include = "signoff/lielupe_sbe.limits.toml"
design = "build/lielupe_sbe/source/design.json"

[vars]
build = "build/lielupe_sbe"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram_2p_model.sv"]

[decks]
extra_rules = true

# The kit's rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um
# over a parallel run of more than 50 um), in the project's own deck, since
# the kit's deck as installed marks nothing on two 10 um lines 4 um apart
own = ["scripts/tm2_wide_space/tm2_wide_space.drc"]

# ============================================================================
# synth.tcl  Synthesis script for kadina_cap
# ============================================================================
# Words: TOP OUT_DIR SDC RTL_FILES..

lassign $argv top out sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires come from the technology LEF, not from the library's wire-load model,
# which more than doubles a large block here.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------
# Pads, the bus holder, the obsolete and the two-drive reset flops, the inferred
# latch gate, and the cells that layout adds itself: scan flops (swapped in
# after the floorplan), hold delay cells, antenna diodes, decap and fill.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sighold
    sg13g2_sdfbbp_1
    sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_sdfrbp*
    sg13g2_dlygate*
    sg13g2_antennanp
    sg13g2_decap*
    sg13g2_fill*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its name and stores its own value, so that
# the register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Aim 5% beyond the late derate of sign-off, which leaves room for what
# placement and the clock tree lose against the estimate.
set_timing_derate -late 1.10 -cell_delay

# Clock gates are instantiated in the RTL, and one that is always open must
# stay for the tree to stay balanced.
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A later change of the RTL is built like an earlier run, so that its
# netlist can be proved against that run's layout (SYNTH_LIKE names the
# earlier run's choices).
#
# The design as read is also written in word-level cells (words.v), a second
# reference for the equivalence checker where a netlist's arithmetic comes
# from another build. Neither file changes the netlist.
set build_options [list -effort high -stages $out/stages -removed $out/removed.txt -words $out/words.v]
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend build_options -like $::env(SYNTH_LIKE)
}
synthesize {*}$build_options

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Reports time paths at the derate of sign-off.
set_timing_derate -late 1.05 -cell_delay

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results            > $out/results.txt
report_cell_usage -flat   > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types        > $out/electrical.txt
report_self_check         > $out/self_check.txt
report_choices            > $out/choices.txt

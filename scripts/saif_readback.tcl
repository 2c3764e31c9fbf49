# ============================================================================
# saif_readback.tcl  Pin annotation and power from one window's SAIF
# ============================================================================

source flow/settings.tcl

foreach lib $typ_lib_files {
  read_liberty $lib
}
read_verilog $::env(SAIF_NETLIST)
link_design kadina_cap
read_spef $::env(SAIF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SAIF_SDC)

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)
report_activity_annotation
report_power

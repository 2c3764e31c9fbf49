# ============================================================================
# unmatched.sdc  Exception whose pin list matches nothing
# ============================================================================

set_false_path -to [get_pins {u_no_such_unit.no_such_register/D}]

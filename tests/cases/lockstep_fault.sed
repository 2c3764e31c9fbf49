# ============================================================================
# lockstep_fault.sed  Receive buffer gate blind to the strobe clear
# ============================================================================
s/^\( *assign buffer_busy = .*\) | (|rx_strobe);$/\1;/

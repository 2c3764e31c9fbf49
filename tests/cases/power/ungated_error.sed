# ============================================================================
# ungated_error.sed  Lane error register moved onto the free clock
# ============================================================================
/^    s2_error    <= update_in_error;$/d
s/^  assign update_out_error  = s2_error;$/  always_ff @(posedge clk) begin\
    s2_error <= update_in_error;\
  end\
\
&/

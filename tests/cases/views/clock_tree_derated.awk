# ============================================================================
# clock_tree_derated.awk  Liberty view with derated clock-tree paths
# ============================================================================

/timing_type : min_clock_tree_path;/ { factor = 0.95 }
/timing_type : max_clock_tree_path;/ { factor = 1.05 }
/timing\(\) \{/                      { factor = 0 }

factor && /values\("/ {
  match($0, /"[^"]*"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
  scaled = sprintf("%.5f", numbers[1] * factor)
  for (position = 2; position <= count; position++) {
    scaled = scaled "," sprintf("%.5f", numbers[position] * factor)
  }
  $0 = substr($0, 1, RSTART) scaled substr($0, RSTART + RLENGTH - 1)
}

{ print }

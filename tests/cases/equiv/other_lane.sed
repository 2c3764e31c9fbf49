s/^undecided registers g_lane\[3\]\.u_lane\.s3_product\[7\]$/undecided registers g_lane[2].u_lane.s3_product[7]/

/^undecided registers g_lane\[3\]\.u_lane\.s3_product\[20\]$/d

$a\
differs registers g_lane[3].u_lane.s3_valid

s/^ link_slice u_slice2 (/ link_slice_unknown u_slice2 (/

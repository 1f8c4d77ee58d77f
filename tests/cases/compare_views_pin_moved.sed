/^  PIN host_req_valid$/,/^  END host_req_valid$/s/RECT  \([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT  \1 0 \2 0.192 ;/

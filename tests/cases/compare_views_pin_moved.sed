/^  PIN host_req_valid$/,/^  END host_req_valid$/s/RECT  \([0-9.]*\) 126\.978 \([0-9.]*\) 127\.17 ;/RECT  \1 0 \2 0.192 ;/

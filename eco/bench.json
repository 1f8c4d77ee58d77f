{
  "files": ["tb/rse_rate_latency.sv"],
  "plusargs": []
}

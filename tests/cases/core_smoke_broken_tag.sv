`timescale 1ns/1ps

module core_smoke_broken_tag;

  // one tag bit is flipped in the metadata region before the final check, which must then fail
  core_smoke_tb #(
    .RANDOM_COUNT   (200),
    .BREAK_METADATA (1'b1)
  ) u_bench ();

endmodule

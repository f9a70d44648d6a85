// Reset synchronizer
module gmap_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire reset_n
);

  reg first_stage;
  reg second_stage;

  // assert asynchronously, release on the second edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // let scan drive the reset directly
  assign reset_n = test_mode ? rst_n : second_stage;

endmodule

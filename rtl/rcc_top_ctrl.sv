module rcc_top_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  soft_reset,
  input  logic [15:0] tick_div,
  output logic        core_rst_n,
  output logic        spine_rst_n,
  output logic        phy_rst_n,
  output logic [3:0]  tile_rst_n,
  output logic [31:0] timestamp
);

  logic        sync_rst_n;
  logic [15:0] prescale_count;
  logic [15:0] prescale_last;
  logic        tick;

  // reset synchronizer
  rcc_sync u_rst_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (sync_rst_n)
  );

  // reset distribution
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      core_rst_n <= 1'b0;
      spine_rst_n <= 1'b0;
      phy_rst_n <= 1'b0;
      tile_rst_n <= 4'b0000;
    end else begin
      core_rst_n <= 1'b1;
      spine_rst_n <= 1'b1;
      phy_rst_n <= 1'b1;
      tile_rst_n <= ~soft_reset;
    end
  end

  // tick prescaler
  assign prescale_last = (tick_div == 16'd0) ? 16'd0 : tick_div - 16'd1;

  // a compare rather than an equality, so lowering tick_div never waits for a wrap
  assign tick = (prescale_count >= prescale_last);

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      prescale_count <= 16'd0;
      timestamp <= 32'd0;
    end else if (tick) begin
      prescale_count <= 16'd0;
      timestamp <= timestamp + 32'd1;
    end else begin
      prescale_count <= prescale_count + 16'd1;
    end
  end

endmodule

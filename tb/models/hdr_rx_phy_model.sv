module hdr_rx_phy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  output logic         ch0_valid,
  output logic         ch0_sop,
  output logic         ch0_eop,
  output logic [255:0] ch0_data,
  output logic         ch1_valid,
  output logic         ch1_sop,
  output logic         ch1_eop,
  output logic [255:0] ch1_data,
  output logic         ch2_valid,
  output logic         ch2_sop,
  output logic         ch2_eop,
  output logic [255:0] ch2_data,
  output logic         ch3_valid,
  output logic         ch3_sop,
  output logic         ch3_eop,
  output logic [255:0] ch3_data,
  output logic         ch4_valid,
  output logic         ch4_sop,
  output logic         ch4_eop,
  output logic [255:0] ch4_data,
  output logic         ch5_valid,
  output logic         ch5_sop,
  output logic         ch5_eop,
  output logic [255:0] ch5_data,
  output logic         ch6_valid,
  output logic         ch6_sop,
  output logic         ch6_eop,
  output logic [255:0] ch6_data,
  output logic         ch7_valid,
  output logic         ch7_sop,
  output logic         ch7_eop,
  output logic [255:0] ch7_data
);

  import phy_feed_pkg::*;

  logic [31:0] registers [256];
  logic [1:0]  read_pending;
  logic [7:0]  read_addr [2];
  logic [7:0]  word_valid;
  phy_word_t   word [8];

  // register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
      for (int i = 0; i < 256; i++) registers[i] <= {24'h0, 8'(i)} ^ 32'h5a5a_0000;
    end else begin
      if (reg_valid && reg_write) registers[reg_addr] <= reg_wdata;
      read_pending <= {read_pending[0], reg_valid && !reg_write};
      read_addr[0] <= reg_addr;
      read_addr[1] <= read_addr[0];
      reg_rvalid <= read_pending[1];
      reg_rdata <= read_pending[1] ? registers[read_addr[1]] : '0;
    end
  end

  // channel words from the bench queues
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (!rst_n || channel_queue[n].size() == 0) begin
        word_valid[n] <= 1'b0;
        word[n] <= '0;
      end else begin
        word_valid[n] <= 1'b1;
        word[n] <= channel_queue[n].pop_front();
      end
    end
  end

  assign ch0_valid = word_valid[0];
  assign ch0_sop = word[0].sop;
  assign ch0_eop = word[0].eop;
  assign ch0_data = word[0].data;
  assign ch1_valid = word_valid[1];
  assign ch1_sop = word[1].sop;
  assign ch1_eop = word[1].eop;
  assign ch1_data = word[1].data;
  assign ch2_valid = word_valid[2];
  assign ch2_sop = word[2].sop;
  assign ch2_eop = word[2].eop;
  assign ch2_data = word[2].data;
  assign ch3_valid = word_valid[3];
  assign ch3_sop = word[3].sop;
  assign ch3_eop = word[3].eop;
  assign ch3_data = word[3].data;
  assign ch4_valid = word_valid[4];
  assign ch4_sop = word[4].sop;
  assign ch4_eop = word[4].eop;
  assign ch4_data = word[4].data;
  assign ch5_valid = word_valid[5];
  assign ch5_sop = word[5].sop;
  assign ch5_eop = word[5].eop;
  assign ch5_data = word[5].data;
  assign ch6_valid = word_valid[6];
  assign ch6_sop = word[6].sop;
  assign ch6_eop = word[6].eop;
  assign ch6_data = word[6].data;
  assign ch7_valid = word_valid[7];
  assign ch7_sop = word[7].sop;
  assign ch7_eop = word[7].eop;
  assign ch7_data = word[7].data;

endmodule

module hdr_rx_phy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,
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

  typedef struct {
    longint unsigned due;
    logic [31:0] data;
  } answer_t;

  logic [31:0] registers [256];
  answer_t answers [$];
  longint unsigned cycle;
  logic [7:0] valid;
  logic [7:0] sop;
  logic [7:0] eop;
  logic [255:0] data [8];

  // register file; a read is answered read_latency cycles after its reg_valid
  always @(posedge clk) begin
    reg_rvalid <= 1'b0;
    reg_rdata <= '0;
    if (!rst_n) begin
      cycle <= 0;
      answers.delete();
      for (int i = 0; i < 256; i++) registers[i] <= '0;
    end else begin
      cycle <= cycle + 1;
      if (reg_valid && reg_write) registers[reg_addr] <= reg_wdata;
      if (reg_valid && !reg_write) begin
        if (reads_unanswered > 0) begin
          reads_unanswered = reads_unanswered - 1;
        end else begin
          answer_t a;
          int at;
          a.due = cycle + longint'(read_latency < 1 ? 1 : read_latency);
          a.data = registers[reg_addr];
          at = answers.size();
          while (at > 0 && answers[at - 1].due > a.due) at--;
          answers.insert(at, a);
        end
      end
      if (answers.size() > 0 && answers[0].due <= cycle + 1) begin
        reg_rvalid <= 1'b1;
        reg_rdata <= answers[0].data;
        void'(answers.pop_front());
      end
    end
  end

  // channel words from the bench package, low in reset
  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      valid[n] <= rst_n && feed_valid[n];
      sop[n] <= rst_n && feed_valid[n] && feed_sop[n];
      eop[n] <= rst_n && feed_valid[n] && feed_eop[n];
      if (rst_n && feed_valid[n]) data[n] <= feed_data[n];
    end
  end

  assign ch0_valid = valid[0];
  assign ch0_sop = sop[0];
  assign ch0_eop = eop[0];
  assign ch0_data = data[0];
  assign ch1_valid = valid[1];
  assign ch1_sop = sop[1];
  assign ch1_eop = eop[1];
  assign ch1_data = data[1];
  assign ch2_valid = valid[2];
  assign ch2_sop = sop[2];
  assign ch2_eop = eop[2];
  assign ch2_data = data[2];
  assign ch3_valid = valid[3];
  assign ch3_sop = sop[3];
  assign ch3_eop = eop[3];
  assign ch3_data = data[3];
  assign ch4_valid = valid[4];
  assign ch4_sop = sop[4];
  assign ch4_eop = eop[4];
  assign ch4_data = data[4];
  assign ch5_valid = valid[5];
  assign ch5_sop = sop[5];
  assign ch5_eop = eop[5];
  assign ch5_data = data[5];
  assign ch6_valid = valid[6];
  assign ch6_sop = sop[6];
  assign ch6_eop = eop[6];
  assign ch6_data = data[6];
  assign ch7_valid = valid[7];
  assign ch7_sop = sop[7];
  assign ch7_eop = eop[7];
  assign ch7_data = data[7];

endmodule

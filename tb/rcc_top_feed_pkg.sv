package rcc_top_feed_pkg;

  // receive words, sampled by the phy model on each rising clk edge
  logic [7:0]        feed_valid = '0;
  logic [7:0]        feed_sop = '0;
  logic [7:0]        feed_eop = '0;
  logic [255:0]      feed_data [8];

endpackage

package phy_feed_pkg;

  // channel words for the next rising edge, set by the bench between edges
  logic [7:0] feed_valid = '0;
  logic [7:0] feed_sop = '0;
  logic [7:0] feed_eop = '0;
  logic [255:0] feed_data [8];

  // register reads: answer latency in cycles after reg_valid (1 to 8 in contract),
  // and a count of coming reads to leave unanswered
  int read_latency = 3;
  int reads_unanswered = 0;

endpackage

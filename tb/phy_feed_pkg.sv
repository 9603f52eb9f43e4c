package phy_feed_pkg;

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [255:0] data;
  } phy_word_t;

  phy_word_t channel_queue [8][$];

  function automatic void push_word(int channel, logic sop, logic eop, logic [255:0] data);
    phy_word_t word;
    word.sop = sop;
    word.eop = eop;
    word.data = data;
    channel_queue[channel].push_back(word);
  endfunction

endpackage

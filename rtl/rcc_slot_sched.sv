module rcc_slot_sched
  import rcc_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       clearing,

  input  logic       head_valid0,
  input  logic       head_valid1,
  output logic       head_pop0,
  output logic       head_pop1,

  input  logic       cfg_request,
  output logic       cfg_grant,
  output logic       scan_grant,

  output logic       slot_valid,
  output logic       slot_dir,
  output logic       slot_dir_next,
  output logic [1:0] slot_kind
);

  logic phase;
  logic phase_next;
  logic header;

  // phase 0 is direction 0's slot
  assign phase_next = !reset && !phase;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  assign slot_valid = !reset && !clearing;
  assign slot_dir = phase;
  assign slot_dir_next = phase_next;
  assign header = slot_valid && (phase ? head_valid1 : head_valid0);

  assign head_pop0 = header && !phase;
  assign head_pop1 = header && phase;

  // idle slot
  assign cfg_grant = slot_valid && !header && cfg_request;
  assign scan_grant = slot_valid && !header && !cfg_request;

  always_comb begin
    slot_kind = SLOT_SCAN;
    if (header) begin
      slot_kind = SLOT_HEADER;
    end
    else if (cfg_request) begin
      slot_kind = SLOT_CONFIG;
    end
  end

endmodule

`timescale 1ns/10ps

module scan_flush_tb #(
  parameter int CHAINS = 4
);

  localparam int MAX_LENGTH = 8192;
  localparam logic [15:0] FIXED = 16'b0000_1111_0011_0101;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  gate_dut dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .watched()
  );

  int length [CHAINS];
  logic invert [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][3 * MAX_LENGTH];
  int checked [CHAINS];
  int errors = 0;

  // chain table from the netlist trace: index, flops, inversion
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int inversion;
    int seen = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan flush FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan flush FAIL: cannot open %0s", path);
    for (int k = 0; k < CHAINS; k++) length[k] = 0;
    while ($fscanf(file, "%d %d %d\n", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || length[chain] != 0 || flops < 1 || flops > MAX_LENGTH)
        $fatal(1, "scan flush FAIL: bad line for chain %0d in %0s", chain, path);
      length[chain] = flops;
      invert[chain] = inversion[0];
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) $fatal(1, "scan flush FAIL: %0s lists %0d of %0d chains", path, seen, CHAINS);
  endtask

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int longest;
    int pattern;
    int cycles;
    int index;
    logic expected;
    string lengths;

    read_chains();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) if (length[k] > longest) longest = length[k];

    // the first fill is a fixed pattern, the second pseudo-random, then the chains are flushed out
    pattern = 2 * longest;
    cycles = pattern + longest;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 ^ (k * 32'h0101_0101);
      checked[k] = 0;
    end

    // scan_in is set with clk low, scan_out is read just after the next falling edge
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        index = cycle - length[k];
        if (index >= 0 && index < pattern) begin
          expected = sent[k][index] ^ invert[k];
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("scan flush: chain %0d bit %0d after cycle %0d is %b, expected %b",
                       k, index, cycle - 1, scan_out[k], expected);
          end
          checked[k]++;
        end
      end
      if (cycle == cycles) break;

      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < longest) begin
          sent[k][cycle] = FIXED[(cycle + k) % 16];
        end else begin
          lfsr[k] = lfsr_step(lfsr[k]);
          sent[k][cycle] = lfsr[k][0];
        end
        scan_in[k] = sent[k][cycle];
      end
      #4 clk = 1;
      #5 clk = 0;
    end

    lengths = "";
    for (int k = 0; k < CHAINS; k++) begin
      lengths = {lengths, $sformatf(" %0d", length[k])};
      if (checked[k] != pattern) begin
        errors++;
        $display("scan flush: chain %0d checked %0d of %0d bits", k, checked[k], pattern);
      end
    end
    if (errors != 0)
      $fatal(1, "scan flush FAIL: %0d errors; %0d chains of%0s flops, %0d bits each over %0d cycles",
             errors, CHAINS, lengths, pattern, cycles);
    $display("scan flush PASS: %0d chains of%0s flops, %0d bits checked on each over %0d shift cycles at 10 ns",
             CHAINS, lengths, pattern, cycles);
    $finish;
  end

endmodule

`timescale 1ns/10ps

module reset_x_tb #(
  parameter int WATCHED = 2,
  parameter int RESET_CYCLES = 8,
  parameter int WATCH_CYCLES = 400
);

  logic clk = 0;
  logic rst_n = 0;
  logic [WATCHED-1:0] watched;

  gate_dut dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .watched(watched)
  );

  // names of the watched outputs from +watch0=NAME, +watch1=NAME and so on
  string names [WATCHED];
  int unknown [WATCHED];
  logic last [WATCHED];
  int settled [WATCHED];

  initial begin
    string list;
    string name;
    int errors;
    int checked;

    for (int k = 0; k < WATCHED; k++) begin
      if (!$value$plusargs($sformatf("watch%0d=%%s", k), name)) $fatal(1, "reset x FAIL: no +watch%0d=NAME", k);
      names[k] = name;
    end

    // rst_n is held low with the clock running, and the outputs are read after each falling edge
    errors = 0;
    checked = 0;
    for (int k = 0; k < WATCHED; k++) begin
      unknown[k] = 0;
      last[k] = 1'bx;
      settled[k] = 0;
    end
    for (int cycle = 0; cycle < RESET_CYCLES + WATCH_CYCLES; cycle++) begin
      if (cycle == RESET_CYCLES) rst_n = 1;
      #4 clk = 1;
      #5 clk = 0;
      #1;
      if (cycle >= RESET_CYCLES) begin
        checked++;
        for (int k = 0; k < WATCHED; k++) begin
          if (watched[k] !== last[k]) settled[k] = cycle - RESET_CYCLES;
          last[k] = watched[k];
          if ($isunknown(watched[k])) begin
            unknown[k]++;
            errors++;
            if (errors <= 10)
              $display("reset x: %0s is %b in cycle %0d after release", names[k], watched[k], cycle - RESET_CYCLES);
          end
        end
      end
    end

    // each output with its count of unknown cycles, or its final value and the cycle it took it
    list = "";
    for (int k = 0; k < WATCHED; k++) begin
      if (errors != 0) list = {list, $sformatf(" %0s %0d", names[k], unknown[k])};
      else list = {list, $sformatf(" %0s=%b from %0d", names[k], last[k], settled[k])};
    end
    if (errors != 0)
      $fatal(1, "reset x FAIL: cycles unknown:%0s, of %0d cycles after %0d reset cycles", list, checked, RESET_CYCLES);
    $display("reset x PASS: no X or Z in %0d cycles after %0d reset cycles;%0s", checked, RESET_CYCLES, list);
    $finish;
  end

endmodule

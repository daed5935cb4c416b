`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 10.0;

  logic shift_clock = 0;

  `include "design.svh"

  localparam int PATTERN = 4;
  localparam int MARGIN = 64;

  function automatic int window();
    int longest = 0;
    foreach (EXPECTED_LENGTH[c])
      if (EXPECTED_LENGTH[c] > longest)
        longest = EXPECTED_LENGTH[c];
    return longest > 0 ? longest + MARGIN : SCAN_FLOPS + MARGIN;
  endfunction

  localparam int WINDOW = window();

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // one shift: the value goes in at the rising edge, the output is read
  // at the falling edge after it
  int cycle = 0;
  logic [CHAINS-1:0] seen;

  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    @(negedge shift_clock);
    seen = scan_out;
    cycle++;
  endtask

  int length [CHAINS];
  bit inverted [CHAINS];
  string problem [CHAINS];
  bit failed = 0;
  int total = 0;

  function automatic bit pattern_bit(int index);
    return (index % PATTERN) >= PATTERN / 2;
  endfunction

  initial begin : run
    int inject [CHAINS];
    int start;
    string sense;

    foreach (length[c]) begin
      length[c] = -1;
      problem[c] = "";
    end
    scan_in = '0;
    @(negedge shift_clock);

    // flush with zeros, then the output holds the chain's inversion
    repeat (WINDOW) shift('0);
    foreach (inverted[c]) begin
      if ($isunknown(seen[c]))
        problem[c] = "X after the flush";
      inverted[c] = seen[c];
    end

    // walking one, one cycle later on each chain so that crossed chains differ
    start = cycle;
    foreach (inject[c])
      inject[c] = start + c;
    repeat (WINDOW + CHAINS) begin
      logic [CHAINS-1:0] value;
      foreach (value[c])
        value[c] = (cycle == inject[c]);
      shift(value);
      foreach (seen[c]) begin
        if (problem[c] != "")
          continue;
        if ($isunknown(seen[c]))
          problem[c] = $sformatf("X at cycle %0d", cycle);
        else if (length[c] < 0 && seen[c] != inverted[c])
          length[c] = cycle - inject[c];
        else if (length[c] >= 0 && cycle - inject[c] > length[c] && seen[c] != inverted[c])
          problem[c] = $sformatf("second one at cycle %0d", cycle);
      end
    end
    foreach (length[c])
      if (problem[c] == "" && length[c] < 0)
        problem[c] = $sformatf("stuck at %0b, no walking one within %0d cycles", inverted[c], WINDOW);

    // 0011 repeated, checked against the input of length cycles before
    start = cycle;
    repeat (WINDOW + PATTERN * 4) begin
      shift({CHAINS{pattern_bit(cycle - start)}});
      foreach (seen[c]) begin
        int source;
        if (problem[c] != "")
          continue;
        source = cycle - length[c];
        if (source < start)
          continue;
        if ($isunknown(seen[c]))
          problem[c] = $sformatf("X at cycle %0d", cycle);
        else if (seen[c] != (pattern_bit(source - start) ^ inverted[c]))
          problem[c] = $sformatf("pattern differs at cycle %0d", cycle);
      end
    end

    foreach (length[c]) begin
      if (problem[c] == "" && EXPECTED_LENGTH[c] < 0)
        problem[c] = "the netlist trace found no chain";
      else if (problem[c] == "" && length[c] != EXPECTED_LENGTH[c])
        problem[c] = $sformatf("%0d scan flops on it in the netlist", EXPECTED_LENGTH[c]);
      else if (problem[c] == "" && inverted[c] != EXPECTED_INVERSION[c])
        problem[c] = "inversion differs from the netlist";
      if (problem[c] == "")
        total += length[c];
      sense = inverted[c] ? "inverting" : "not inverting";
      if (problem[c] != "")
        sense = {sense, ", FAIL: ", problem[c]};
      $display("chain %2d: length %5d, %s", c, length[c], sense);
      failed |= problem[c] != "";
    end

    $display("%0d flops on working chains, %0d scan flops in the netlist", total, SCAN_FLOPS);
    if (total != SCAN_FLOPS)
      $display("FAIL: %0d scan flops on no working chain", SCAN_FLOPS - total);
    if (failed || total != SCAN_FLOPS)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule

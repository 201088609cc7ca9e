`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam time PERIOD = 10ns;

  logic [CLOCKS-1:0] clocks = '0;
  logic scan_en = 1'b1;
  logic [IN_WIDTH-1:0] scan_in = '0;
  wire [OUT_WIDTH-1:0] scan_out;

  `include "scan_shift_dut.svh"

  function automatic int longest_of(int clock);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CLOCK_OF[chain] == clock && LENGTH[chain] > longest)
        longest = LENGTH[chain];
    return longest;
  endfunction

  // alternating, then a walking one, then pseudo-random bits, each segment as long as the longest chain
  function automatic logic pattern(int chain, int cycle, int longest);
    int segment = cycle / longest;
    int offset = cycle % longest;
    int unsigned hash;
    case (segment)
      0: return logic'((offset + chain) % 2);
      1: return logic'(offset == (chain * 37 + 5) % longest);
      default: begin
        hash = (cycle * 32'd2654435761) ^ (chain * 32'd40503) ^ 32'h5bd1e995;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'd2246822519;
        return hash[13];
      end
    endcase
  endfunction

  int failures [CHAINS];
  int compared [CHAINS];

  task automatic report(int chain, string message);
    if (failures[chain] < 4)
      $display("FAIL chain %0d: %s", chain, message);
    failures[chain]++;
  endtask

  // one clock runs at a time, and only its own chains may move
  task automatic shift(int clock);
    int longest = longest_of(clock);
    int cycles = 3 * longest;
    logic expected;
    logic held [CHAINS];
    logic [IN_WIDTH-1:0] history [$];

    for (int chain = 0; chain < CHAINS; chain++)
      held[chain] = scan_out[OUT_BIT[chain]];

    for (int cycle = 0; cycle <= cycles + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK_OF[chain] != clock) begin
          if (scan_out[OUT_BIT[chain]] !== held[chain])
            report(chain, $sformatf("scan_out moved at cycle %0d while only clock %s ran", cycle, CLOCK_NAME[clock]));
        end else if (cycle < LENGTH[chain]) begin
          if (scan_out[OUT_BIT[chain]] !== 1'bx)
            report(chain, $sformatf("scan_out is %b after %0d shifts, before the chain of %0d flops is full",
                                    scan_out[OUT_BIT[chain]], cycle, LENGTH[chain]));
        end else if (cycle - LENGTH[chain] < cycles) begin
          expected = history[cycle - LENGTH[chain]][IN_BIT[chain]] ^ logic'(INVERSIONS[chain] % 2);
          compared[chain]++;
          if (scan_out[OUT_BIT[chain]] !== expected)
            report(chain, $sformatf("scan_out is %b after %0d shifts, %b expected", scan_out[OUT_BIT[chain]], cycle,
                                    expected));
        end
      end

      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[IN_BIT[chain]] = CLOCK_OF[chain] == clock ? pattern(chain, cycle, longest) : 1'b0;
      history.push_back(scan_in);
      #(PERIOD / 2) clocks[clock] = 1'b1;
      #(PERIOD / 2) clocks[clock] = 1'b0;
    end
  endtask

  initial begin
    automatic int passed = 0;
    automatic int failed = 0;

    #(PERIOD);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      $display("shifting the chains of %s, %0d cycles at %0d MHz", CLOCK_NAME[clock], 4 * longest_of(clock) + 1,
               1us / PERIOD);
      shift(clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < 2 * LENGTH[chain])
        report(chain, $sformatf("only %0d bits compared", compared[chain]));
      if (failures[chain] == 0)
        passed++;
      else begin
        failed++;
        $error("chain %0d (%0d flops, clock %s): %0d faults", chain, LENGTH[chain], CLOCK_NAME[CLOCK_OF[chain]],
               failures[chain]);
      end
    end
    $display("scan shift: %0d chains passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps
module rgs_scan_shift;

  localparam int CHAINS = 8;
  localparam int WINDOW = 128;
  localparam real PERIOD = 40.0;

  logic tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic        hist_ready;
  logic        ret_valid;
  logic [63:0] ret_data;
  logic        ret_last;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Shift mode, resets released
  rgs dut (
    .clk_core    (tester_clock),
    .core_rst_n  (1'b1),
    .hist_valid  (1'b0),
    .hist_ready  (hist_ready),
    .hist_data   (48'h0),
    .hist_last   (1'b0),
    .ret_valid   (ret_valid),
    .ret_ready   (1'b0),
    .ret_data    (ret_data),
    .ret_last    (ret_last),
    .pclk        (tester_clock),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) tester_clock = !tester_clock;

  int cycles;
  int seed;
  int expected [CHAINS];
  // One bit per chain and cycle, at chain * cycles + cycle
  logic sent [];
  logic seen [];

  // Shift
  // A new bit goes in at the falling edge and scan_out is read 1 ns before
  // the next rising edge, so a chain of N flops returns bit t in cycle t + N.
  // The run is two windows longer than the longest chain, so a chain up to
  // one window too long is still measured.
  initial begin
    int longest;
    int length;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        expected[chain] = length;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = longest + 2 * WINDOW;
    end
    if (cycles < 2 * WINDOW) begin
      $display("SHIFT ERROR neither +lengthN nor +cycles given");
      $finish;
    end
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      scan_in = $random(seed);
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain * cycles + cycle] = scan_in[chain];
        seen[chain * cycles + cycle] = scan_out[chain];
      end
    end
    report_chains();
    $display("SHIFT DONE cycles %0d", cycles);
    $finish;
  end

  // Results per chain
  // The measured length is the delay at which the last WINDOW bits out
  // match the bits sent, so it is found even when the expected one is wrong.
  task automatic report_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int base;
      int mismatched;
      int first_error;
      int unknown;
      int zeros;
      int ones;
      int measured;
      base = chain * cycles;
      mismatched = 0;
      first_error = -1;
      unknown = 0;
      zeros = 0;
      ones = 0;

      if (expected[chain] >= 0) begin
        for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
          if (seen[base + cycle] !== sent[base + cycle - expected[chain]]) begin
            if (mismatched == 0) begin
              first_error = cycle;
            end
            mismatched++;
          end
        end
      end

      // Compared with === because Icarus 13 reports every dynamic array
      // element as unknown to $isunknown
      for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
        if (seen[base + cycle] === 1'b0) begin
          zeros++;
        end else if (seen[base + cycle] === 1'b1) begin
          ones++;
        end else begin
          unknown++;
        end
      end

      measured = -1;
      for (int delay = 0; delay <= cycles - WINDOW && measured < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = cycles - WINDOW; cycle < cycles && match; cycle++) begin
          match = seen[base + cycle] === sent[base + cycle - delay];
        end
        if (match) begin
          measured = delay;
        end
      end

      $display("CHAIN %0d expected %0d measured %0d mismatched %0d first_error %0d window %0d zeros %0d ones %0d unknown %0d",
               chain, expected[chain], measured, mismatched, first_error, WINDOW, zeros, ones, unknown);
    end
  endtask

endmodule

// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHAIN_LIMIT = 1200;
  localparam int SEARCH = CHAIN_LIMIT + 64;
  localparam int WINDOW = 256;
  localparam int CYCLES = SEARCH + WINDOW;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [63:0]       random_state;
  int                listed_length [CHAINS];
  string             listed_domain [CHAINS];

  // Hold shift mode with the functional clocks low and resets released
  reedmace_xbar dut (
    .clk_core   (1'b0),
    .rst_core_n (1'b1),
    .clk_lnk0   (1'b0),
    .clk_lnk1   (1'b0),
    .clk_lnk2   (1'b0),
    .clk_lnk3   (1'b0),
    .rst_lnk0_n (1'b1),
    .rst_lnk1_n (1'b1),
    .rst_lnk2_n (1'b1),
    .rst_lnk3_n (1'b1),
    .rst_ctl_n  (1'b1),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Read the chain list
  task automatic read_chains(input string path);
    int file;
    int chain;
    int length;
    string line;
    string domain;
    string first;
    string last;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %s", path);
      $fatal(1);
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %s %d %s %s", chain, domain, length, first, last) != 5) continue;
      listed_length[chain] = length;
      listed_domain[chain] = domain;
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int failures;
    int longest;

    for (int chain = 0; chain < CHAINS; chain++) begin
      listed_length[chain] = 0;
      listed_domain[chain] = "unused";
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no chain list given (+chains=FILE)");
      $fatal(1);
    end
    read_chains(path);

    // Shift random bits through every chain at once
    // Each bit is applied before a rising edge and the output is sampled
    // before the next one, so a chain of L flops shows bit t at sample t+L.
    // Draw the bits from the top of a xorshift generator, because the low
    // bits of $urandom repeat inverted after a power of two in some simulators.
    scan_clk = 1'b0;
    scan_in = '0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      seen[cycle] = scan_out;
      sent[cycle] = random_state[63 -: CHAINS];
      scan_in = sent[cycle];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      if (cycle % 512 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    // Find each chain's delay and polarity
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found_length;
      int found_inverted;
      int expected_inverted;
      string found_polarity;
      string expected_polarity;

      // Check that an unused port stays low
      if (listed_length[chain] == 0) begin
        bit quiet;
        quiet = 1'b1;
        for (int cycle = SEARCH; cycle < CYCLES; cycle++) begin
          if (seen[cycle][chain] !== 1'b0) quiet = 1'b0;
        end
        if (quiet) begin
          $display("scan_shift: chain %0d unused, scan_out low", chain);
        end else begin
          $display("scan_shift: FAIL chain %0d is not listed but scan_out moves", chain);
          failures++;
        end
        continue;
      end

      found_length = -1;
      found_inverted = 0;
      for (int length = 1; length <= SEARCH && found_length < 0; length++) begin
        for (int inverted = 0; inverted < 2 && found_length < 0; inverted++) begin
          bit match;
          match = 1'b1;
          for (int cycle = SEARCH; cycle < CYCLES && match; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inverted[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found_length = length;
            found_inverted = inverted;
          end
        end
      end

      // Expect one inversion per flop, because every SDFH output is QN
      expected_inverted = listed_length[chain] % 2;
      found_polarity = found_inverted ? "inverted" : "true";
      expected_polarity = expected_inverted ? "inverted" : "true";
      if (found_length < 0) begin
        $display("scan_shift: FAIL chain %0d (%s) broken, scan_out follows scan_in at no length up to %0d, listed %0d",
                 chain, listed_domain[chain], SEARCH, listed_length[chain]);
        failures++;
      end else if (found_length != listed_length[chain] || found_inverted != expected_inverted) begin
        $display("scan_shift: FAIL chain %0d (%s) shifts through %0d flops %s, listed %0d %s",
                 chain, listed_domain[chain], found_length, found_polarity, listed_length[chain], expected_polarity);
        failures++;
      end else begin
        $display("scan_shift: chain %0d (%s) length %0d, %s, as listed",
                 chain, listed_domain[chain], found_length, found_polarity);
        if (found_length > longest) longest = found_length;
      end
    end

    // Give the verdict
    if (failures > 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, CYCLES);
    $finish;
  end

endmodule

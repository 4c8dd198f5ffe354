// =====================================================================
// scan_flush_tb.sv: shift a pattern through every scan chain
// =====================================================================

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_FLUSH_TOP
  localparam int CHAINS = 29;
`else
  localparam int CHAINS = 5;
`endif

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  bit                inverted [CHAINS];
  bit                sent [CHAINS][$];
  bit [31:0]         lfsr [CHAINS];

  // Shift clock, 10 ns
  always #5 clk = !clk;

  // Device in shift mode
`ifdef SCAN_FLUSH_TOP
  creuse_ha dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .reg_clk             (clk),
    .reg_rst_n           (1'b1),
    .mesh_req_in_valid   (1'b0),
    .mesh_req_in_flit    ('0),
    .mesh_rsp_in_valid   (1'b0),
    .mesh_rsp_in_flit    ('0),
    .mesh_fwd_out_credit (1'b0),
    .mesh_rsp_out_credit (1'b0),
    .mc_req_ready        (1'b0),
    .mc_cpl_valid        (1'b0),
    .mc_cpl_data         ('0),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            ('0),
    .reg_wdata           ('0),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .bist_start          (1'b0)
  );
`else
  ha_slice dut (
    .clk            (clk),
    .rst            (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wake           (1'b0),
    .req_valid      (1'b0),
    .req            ('0),
    .req_restart    (1'b0),
    .mem_req_credit (1'b0),
    .cpl_valid      (1'b0),
    .cpl_tracker    ('0),
    .fwd_credit     (1'b0),
    .rsp_credit     (1'b0),
    .rsp_in_valid   (1'b0),
    .rsp_in         ('0),
    .bist_start     (1'b0)
  );
`endif

  // Chain table
  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    int    rows;

    if (!$value$plusargs("chains=%s", path)) begin
      $error("FAIL check-scan-flush: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("FAIL check-scan-flush: cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $error("FAIL check-scan-flush: bad row %0d %0d %0d in %s", chain, chain_length, chain_inverted, path);
        $finish;
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $error("FAIL check-scan-flush: %s has %0d rows for %0d chains", path, rows, CHAINS);
      $finish;
    end
  endtask

  // One step of a 32-bit Galois LFSR
  function automatic bit [31:0] advance(bit [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int checked;
    int failed_chains;
    int inverting;
    int errors [CHAINS];
    int shortest;

    read_table();
    longest = 0;
    shortest = length[0];
    inverting = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      inverting += inverted[chain];
      lfsr[chain] = 32'h1 + 32'(chain) * 32'h9E37_79B9;
      errors[chain] = 0;
    end

    // The pattern is twice the longest chain, so every scan_out shows
    // more bits of it than any chain holds.
    cycles = 2 * longest + 64;
    checked = 0;

    #2;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = advance(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end

      // The edge at 5 ns has shifted; the bit sent length - 1 cycles
      // ago is now on scan_out.
      #6;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          logic expected;

          expected = sent[chain][cycle - length[chain] + 1] ^ inverted[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: cycle %0d gave %b, %b expected", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      #4;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain],
                 cycles - length[chain] + 1);
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("PASS check-scan-flush: %0d of %0d chains delivered the pattern after exactly their length (%0d to %0d flops, %0d inverting), %0d bits checked",
               CHAINS, CHAINS, shortest, longest, inverting, checked);
    end else begin
      $error("FAIL check-scan-flush: %0d of %0d chains did not deliver the pattern after their length", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule

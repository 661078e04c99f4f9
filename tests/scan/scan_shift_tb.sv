// ------------------------------------------------------------------------------
// scan_shift_tb.sv    scan shift through every chain of the netlist
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 9;
  localparam int  MAX_SHIFTS = 16384;
  localparam real PERIOD     = 10.0;
  localparam real STROBE     = 1.0;

  // ------------------------------------------------------------------------------
  // Design in shift mode
  // ------------------------------------------------------------------------------

  logic              clk      = 1'b0;
  logic              apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  tls_record_engine dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pay_tvalid  (1'b0),
    .pay_tready  (),
    .pay_tdata   (64'd0),
    .pay_tkeep   (8'd0),
    .pay_tlast   (1'b0),
    .pay_tuser   (8'd0),
    .desc_valid  (1'b0),
    .desc_ready  (),
    .desc_data   (48'd0),
    .seg_tvalid  (),
    .seg_tready  (1'b0),
    .seg_tdata   (),
    .seg_tkeep   (),
    .seg_tuser   (),
    .seg_tlast   (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         ()
  );

  // ------------------------------------------------------------------------------
  // Chain table and patterns
  // ------------------------------------------------------------------------------

  int                length     [CHAINS];
  bit                parity     [CHAINS];
  bit                listed     [CHAINS];
  int                compared   [CHAINS];
  int                mismatches [CHAINS];
  int                unknowns   [CHAINS];
  int                first_bad  [CHAINS];
  logic              first_got  [CHAINS];
  logic              first_want [CHAINS];

  logic [CHAINS-1:0] stream     [MAX_SHIFTS];
  int                longest;
  int                shifts;
  int                seed;
  bit                table_ok;

  // Each line of the table holds index, length and parity of one chain.
  task automatic read_table();
    string path;
    int    file;
    int    fields;
    int    index;
    int    size;
    int    odd;

    table_ok = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no chain table given (+chains=FILE)");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open chain table %s", path);
      return;
    end

    table_ok = 1'b1;
    forever begin
      fields = $fscanf(file, "%d %d %d\n", index, size, odd);
      if (fields == -1)
        break;
      if (fields != 3 || index < 0 || index >= CHAINS || size < 1 || odd < 0 || odd > 1 || listed[index]) begin
        $display("bad line in chain table %s", path);
        table_ok = 1'b0;
        break;
      end
      listed[index] = 1'b1;
      length[index] = size;
      parity[index] = odd[0];
    end
    $fclose(file);
  endtask

  // The flush pattern is 0011 repeated. The chain is filled with it, then a
  // random pattern pushes it out, then the flush pattern again pushes the
  // random one out.
  function automatic string pattern_of(int bit_index);
    if (bit_index < longest || bit_index >= 2 * longest)
      return "flush";
    return "random";
  endfunction

  task automatic make_stream();
    for (int shift = 0; shift < shifts; shift++) begin
      if (pattern_of(shift) == "flush")
        stream[shift] = {CHAINS{shift[1]}};
      else
        stream[shift] = $random(seed);
    end
  endtask

  // ------------------------------------------------------------------------------
  // Check at scan_out
  // ------------------------------------------------------------------------------

  // Before the clock edge of shift number done, scan_out of a chain of length L
  // holds the bit shifted in at shift done - L, inverted if the parity is odd.
  task automatic compare(int done);
    logic want;
    logic got;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain] || done < length[chain])
        continue;
      want = stream[done - length[chain]][chain] ^ parity[chain];
      got  = scan_out[chain];
      compared[chain]++;
      if (got !== 1'b0 && got !== 1'b1)
        unknowns[chain]++;
      else if (got !== want)
        mismatches[chain]++;
      else
        continue;
      if (first_bad[chain] < 0) begin
        first_bad[chain]  = done;
        first_got[chain]  = got;
        first_want[chain] = want;
      end
    end
  endtask

  // ------------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------------

  initial begin
    bit passed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_table();

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad[chain] = -1;
      if (listed[chain] && length[chain] > longest)
        longest = length[chain];
    end
    shifts = 3 * longest;
    if (shifts >= MAX_SHIFTS) begin
      $display("chain of %0d flops is longer than the testbench allows", longest);
      table_ok = 1'b0;
    end
    if (!table_ok || longest == 0) begin
      $display("scan shift FAIL, no usable chain table");
      $finish;
    end
    make_stream();

    // Stimulus changes on the falling edge, scan_out is strobed just before
    // the rising edge.
    for (int done = 0; done <= shifts; done++) begin
      clk      = 1'b0;
      apb_pclk = 1'b0;
      if (done < shifts)
        scan_in = stream[done];
      #(PERIOD / 2 - STROBE);
      compare(done);
      #(STROBE);
      if (done == shifts)
        break;
      clk      = 1'b1;
      apb_pclk = 1'b1;
      #(PERIOD / 2);
    end

    // ------------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------------

    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("chain %0d FAIL, not in the chain file", chain);
        passed = 1'b0;
      end else if (first_bad[chain] < 0) begin
        $display("chain %0d PASS, %0d flops, parity %0d, %0d bits compared",
                 chain, length[chain], parity[chain], compared[chain]);
      end else begin
        $display("chain %0d FAIL, %0d flops, parity %0d, first bad shift %0d (bit %0d, %s pattern): expected %b, got %b, %0d wrong and %0d unknown of %0d",
                 chain, length[chain], parity[chain], first_bad[chain],
                 first_bad[chain] - length[chain], pattern_of(first_bad[chain] - length[chain]),
                 first_want[chain], first_got[chain], mismatches[chain], unknowns[chain], compared[chain]);
        passed = 1'b0;
      end
    end
    $display("scan shift %s, %0d shifts at %0.1f ns", passed ? "PASS" : "FAIL", shifts, PERIOD);
    $finish;
  end

endmodule

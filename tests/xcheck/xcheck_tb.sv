// ------------------------------------------------------------------------------
// xcheck_tb.sv    four-state reset check of the record engine
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD  = 1.0;
    localparam real APB_PERIOD   = 10.0;
    localparam real APB_PHASE    = 3.37;
    localparam real RESET_START  = 0.2;
    localparam real RESET_LENGTH = 40.0;
    localparam real SAMPLE_LEAD  = 0.05;
    localparam real TIME_LIMIT   = 5000.0;
    localparam int  IDLE_CYCLES  = 400;
    localparam int  READY_LIMIT  = 16;
    localparam int  REPORT_LIMIT = 4;

    localparam logic [11:0] ADDR_ID     = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h004;
    localparam logic [31:0] ID_VALUE    = 32'h544C_5331;

    // ------------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------------
    logic         clk         = 1'b0;
    logic         rst_n       = 1'b1;
    logic         apb_pclk    = 1'b0;
    logic         apb_presetn = 1'b1;

    logic         pay_tvalid  = 1'b0;
    logic [63:0]  pay_tdata   = 64'd0;
    logic [7:0]   pay_tkeep   = 8'd0;
    logic         pay_tlast   = 1'b0;
    logic [7:0]   pay_tuser   = 8'd0;
    logic         desc_valid  = 1'b0;
    logic [47:0]  desc_data   = 48'd0;
    logic         seg_tready  = 1'b1;

    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [11:0]  apb_paddr   = 12'd0;
    logic [31:0]  apb_pwdata  = 32'd0;
    logic         scan_en     = 1'b0;
    logic         test_mode   = 1'b0;
    logic [8:0]   scan_in     = 9'd0;

    wire          pay_tready;
    wire          desc_ready;
    wire          seg_tvalid;
    wire  [63:0]  seg_tdata;
    wire  [7:0]   seg_tkeep;
    wire  [8:0]   seg_tuser;
    wire          seg_tlast;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          irq;
    wire  [8:0]   scan_out;

    tls_record_engine dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .pay_tvalid  (pay_tvalid),
        .pay_tready  (pay_tready),
        .pay_tdata   (pay_tdata),
        .pay_tkeep   (pay_tkeep),
        .pay_tlast   (pay_tlast),
        .pay_tuser   (pay_tuser),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_data   (desc_data),
        .seg_tvalid  (seg_tvalid),
        .seg_tready  (seg_tready),
        .seg_tdata   (seg_tdata),
        .seg_tkeep   (seg_tkeep),
        .seg_tuser   (seg_tuser),
        .seg_tlast   (seg_tlast),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------------
    initial begin
        forever #(CORE_PERIOD / 2) clk = ~clk;
    end

    initial begin
        #(APB_PHASE);
        forever begin
            apb_pclk = ~apb_pclk;
            #(APB_PERIOD / 2);
        end
    end

    // ------------------------------------------------------------------------------
    // Judging
    // ------------------------------------------------------------------------------
    localparam int OUTPUTS = 21;

    string names [OUTPUTS];
    int    unknown_edges [OUTPUTS];
    real   first_unknown [OUTPUTS];
    int    judged_edges [OUTPUTS];
    int    failures = 0;
    bit    core_armed = 1'b0;
    bit    apb_armed  = 1'b0;

    initial begin
        names[0]  = "pay_tready";
        names[1]  = "desc_ready";
        names[2]  = "seg_tvalid";
        names[3]  = "seg_tlast";
        names[4]  = "seg_tuser[0]";
        names[5]  = "seg_tkeep";
        names[6]  = "apb_pready";
        names[7]  = "apb_pslverr";
        names[8]  = "irq";
        names[9]  = "apb_prdata";
        for (int bit_index = 0; bit_index < 9; bit_index++)
            names[10 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
        names[19] = "apb read ID";
        names[20] = "apb read STATUS";
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown_edges[index] = 0;
            judged_edges[index]  = 0;
        end
    end

    task automatic judge(input int index, input bit unknown, input string text);
        judged_edges[index]++;
        if (unknown) begin
            if (unknown_edges[index] == 0)
                first_unknown[index] = $realtime + SAMPLE_LEAD;
            if (unknown_edges[index] < REPORT_LIMIT)
                $display("XCHECK: %0s = %0s at %.2f ns", names[index], text, $realtime + SAMPLE_LEAD);
            unknown_edges[index]++;
        end
    endtask

    // Values are taken just ahead of each rising edge, as a receiving flop sees them.
    event core_sampled;
    event apb_sampled;
    logic apb_pready_sampled;
    logic [31:0] apb_prdata_sampled;

    always @(negedge clk) begin
        #(CORE_PERIOD / 2 - SAMPLE_LEAD);
        if (core_armed) begin
            judge(0, pay_tready !== 1'b0 && pay_tready !== 1'b1, $sformatf("%b", pay_tready));
            judge(1, desc_ready !== 1'b0 && desc_ready !== 1'b1, $sformatf("%b", desc_ready));
            judge(2, seg_tvalid !== 1'b0 && seg_tvalid !== 1'b1, $sformatf("%b", seg_tvalid));

            // Sideband qualifies a beat, so it counts wherever seg_tvalid is not a known 0.
            if (seg_tvalid !== 1'b0) begin
                judge(3, seg_tlast !== 1'b0 && seg_tlast !== 1'b1, $sformatf("%b", seg_tlast));
                judge(4, seg_tuser[0] !== 1'b0 && seg_tuser[0] !== 1'b1, $sformatf("%b", seg_tuser[0]));
                judge(5, ^seg_tkeep === 1'bx, $sformatf("%b", seg_tkeep));
            end

            for (int bit_index = 0; bit_index < 8; bit_index++)
                judge(10 + bit_index, scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1,
                      $sformatf("%b", scan_out[bit_index]));
        end
        -> core_sampled;
    end

    always @(negedge apb_pclk) begin
        #(APB_PERIOD / 2 - SAMPLE_LEAD);
        apb_pready_sampled = apb_pready;
        apb_prdata_sampled = apb_prdata;
        if (apb_armed) begin
            judge(6, apb_pready !== 1'b0 && apb_pready !== 1'b1, $sformatf("%b", apb_pready));
            judge(7, apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1, $sformatf("%b", apb_pslverr));
            judge(8, irq !== 1'b0 && irq !== 1'b1, $sformatf("%b", irq));
            judge(18, scan_out[8] !== 1'b0 && scan_out[8] !== 1'b1, $sformatf("%b", scan_out[8]));
            if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1)
                judge(9, ^apb_prdata === 1'bx, $sformatf("%h", apb_prdata));
        end
        -> apb_sampled;
    end

    // ------------------------------------------------------------------------------
    // APB read
    // ------------------------------------------------------------------------------
    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit done);
        int waits;
        @(negedge apb_pclk);
        apb_psel   = 1'b1;
        apb_paddr  = address;
        apb_pwrite = 1'b0;
        @(apb_sampled);
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        done  = 1'b0;
        data  = 32'hx;
        waits = 0;
        while (!done && waits < READY_LIMIT) begin
            @(apb_sampled);
            if (apb_pready_sampled === 1'b1) begin
                done = 1'b1;
                data = apb_prdata_sampled;
            end
            waits++;
        end
        @(negedge apb_pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_paddr   = 12'd0;
    endtask

    task automatic check_read(input int index, input logic [11:0] address, input logic [31:0] mask,
                              input logic [31:0] expected);
        logic [31:0] data;
        bit          done;
        apb_read(address, data, done);
        judged_edges[index]++;
        if (!done || (data & mask) !== expected) begin
            if (unknown_edges[index] == 0)
                first_unknown[index] = $realtime;
            unknown_edges[index]++;
            if (done)
                $display("XCHECK: %0s = %h, expected %h under mask %h", names[index], data, expected, mask);
            else
                $display("XCHECK: %0s has no apb_pready within %0d cycles", names[index], READY_LIMIT);
        end
    endtask

    // ------------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------------
    initial begin
        #(RESET_START);
        rst_n       = 1'b0;
        apb_presetn = 1'b0;
        #(RESET_LENGTH);
        rst_n       = 1'b1;
        apb_presetn = 1'b1;
        core_armed  = 1'b1;
        apb_armed   = 1'b1;

        repeat (IDLE_CYCLES) @(core_sampled);
        check_read(19, ADDR_ID, 32'hffff_ffff, ID_VALUE);
        check_read(20, ADDR_STATUS, 32'h0000_0003, 32'h0000_0001);
        repeat (20) @(apb_sampled);

        report();
        $finish;
    end

    initial begin
        #(TIME_LIMIT);
        $display("XCHECK: time limit of %.0f ns reached", TIME_LIMIT);
        failures++;
        report();
        $finish;
    end

    task automatic report();
        $display("XCHECK: output            judged  unknown  first unknown");
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_edges[index] > 0) begin
                failures++;
                $display("XCHECK: %-16s  %6d  %7d  %.2f ns", names[index], judged_edges[index],
                         unknown_edges[index], first_unknown[index]);
            end else begin
                $display("XCHECK: %-16s  %6d  %7d  -", names[index], judged_edges[index], 0);
            end
        end
        if (judged_edges[0] == 0 || judged_edges[6] == 0 || judged_edges[9] == 0) begin
            $display("XCHECK: a clock domain or the APB read data was never judged");
            failures++;
        end
        if (failures == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL (%0d)", failures);
    endtask

endmodule

// ------------------------------------------------------------------------------
// apb_registers_tb.sv    APB registers and crossings across asynchronous clocks
// ------------------------------------------------------------------------------

module apb_registers_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_STATUS      = 12'h004;
    localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h008;
    localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h00C;
    localparam logic [11:0] ADDR_CMD         = 12'h010;
    localparam logic [11:0] ADDR_CMD_STATUS  = 12'h014;
    localparam logic [11:0] ADDR_DATA0       = 12'h020;
    localparam logic [11:0] ADDR_SEQ_LO      = 12'h030;
    localparam logic [11:0] ADDR_SEQ_HI      = 12'h034;
    localparam logic [11:0] ADDR_ERR_DESC    = 12'h040;

    localparam logic [31:0] ID_VALUE = 32'h544C_5331;

    localparam logic [3:0] OPCODE_KEY_INSTALL    = 4'd1;
    localparam logic [3:0] OPCODE_SESSION_SETUP  = 4'd2;
    localparam logic [3:0] OPCODE_SESSION_READ   = 4'd3;
    localparam logic [3:0] OPCODE_SESSION_CLOSE  = 4'd4;
    localparam logic [3:0] OPCODE_CLEAR_COUNTERS = 4'd5;

    localparam logic [2:0] IRQ_CMD_DONE   = 3'b001;
    localparam logic [2:0] IRQ_CORE_RESET = 3'b010;
    localparam logic [2:0] IRQ_ERROR      = 3'b100;

    localparam realtime CORE_HALF    = 500;
    localparam realtime DRIVE_DELAY  = 100;
    localparam realtime STABLE_LIMIT = 1000;
    localparam realtime TIME_LIMIT   = 20_000_000_000;
    localparam int      AGE_LIMIT    = 32;
    localparam int      ERROR_LIMIT  = 30;
    localparam int      TRACK_DEPTH  = 8192;

    // ------------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------------

    int unsigned apb_half  = 5000;
    int unsigned apb_phase = 370;
    realtime     apb_period;
    realtime     reset_minimum;

    logic clk         = 1'b0;
    logic apb_pclk    = 1'b0;
    logic rst_n       = 1'b0;
    logic apb_presetn = 1'b0;
    logic rst;
    logic rst_early;
    logic apb_rst;
    logic apb_rst_early;

    always #(CORE_HALF) clk = ~clk;

    initial begin
        void'($value$plusargs("APB_HALF=%d", apb_half));
        void'($value$plusargs("APB_PHASE=%d", apb_phase));
        apb_period    = 2.0 * apb_half;
        reset_minimum = 4.0 * apb_period;
        #(apb_phase);
        forever begin
            apb_pclk = 1'b1;
            #(apb_half);
            apb_pclk = 1'b0;
            #(apb_half);
        end
    end

    reset_sync u_core_reset (
        .clk            (clk),
        .async_rst_n    (rst_n),
        .sync_rst_early (rst_early),
        .sync_rst       (rst)
    );

    reset_sync u_apb_reset (
        .clk            (apb_pclk),
        .async_rst_n    (apb_presetn),
        .sync_rst_early (apb_rst_early),
        .sync_rst       (apb_rst)
    );

    // ------------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------------

    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [11:0]  apb_paddr   = '0;
    logic [31:0]  apb_pwdata  = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;

    logic         command_valid;
    logic [3:0]   command_opcode;
    logic [7:0]   command_session;
    logic [7:0]   command_key_handle;
    logic [127:0] command_data;
    logic [63:0]  command_sequence;
    logic         command_done   = 1'b0;
    logic         command_error  = 1'b0;
    logic [127:0] command_result = '0;
    logic [79:0]  counters;

    apb_registers dut (
        .clk                (clk),
        .rst                (rst),
        .rst_early          (rst_early),
        .apb_pclk           (apb_pclk),
        .apb_rst            (apb_rst),
        .apb_rst_early      (apb_rst_early),
        .scan_en            (1'b0),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .irq                (irq),
        .command_valid      (command_valid),
        .command_opcode     (command_opcode),
        .command_session    (command_session),
        .command_key_handle (command_key_handle),
        .command_data       (command_data),
        .command_sequence   (command_sequence),
        .command_done       (command_done),
        .command_error      (command_error),
        .command_result     (command_result),
        .counters           (counters)
    );

    // ------------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------------

    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $display("ERROR %0t ps: %s", $realtime, message);
        end
    endtask

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            fail(message);
        end
    endtask

    // ------------------------------------------------------------------------------
    // Core-side responder
    // ------------------------------------------------------------------------------

    // Stands in for the context controller: it takes each command, checks its fields
    // and answers after responder_delay cycles. A core reset drops the command.
    int           responder_delay  = 0;
    bit           responder_fail   = 1'b0;
    logic [127:0] responder_result = '0;

    logic [3:0]   expect_opcode;
    logic [7:0]   expect_session;
    logic [7:0]   expect_key_handle;
    logic [127:0] expect_data;
    logic [63:0]  expect_sequence;

    int           commands_seen   = 0;
    int           commands_done   = 0;
    realtime      done_time       = 0;
    bit           pending         = 1'b0;
    int           countdown       = 0;
    bit           clear_counters  = 1'b0;
    bit           valid_before    = 1'b0;
    bit           core_reset_seen = 1'b0;

    function automatic bit opcode_known(input logic [3:0] opcode);
        return opcode >= OPCODE_KEY_INSTALL && opcode <= OPCODE_CLEAR_COUNTERS;
    endfunction

    always @(posedge clk) begin
        command_done   <= 1'b0;
        clear_counters <= 1'b0;

        if (command_valid && valid_before) begin
            fail("command_valid longer than one cycle");
        end
        valid_before = command_valid && core_reset_seen;

        // nothing counts before the first core reset has reached the unit
        if (rst || !core_reset_seen) begin
            pending         = 1'b0;
            core_reset_seen = core_reset_seen || rst;
        end else begin
            if (pending) begin
                if (command_opcode !== expect_opcode || command_session !== expect_session
                        || command_key_handle !== expect_key_handle || command_data !== expect_data
                        || command_sequence !== expect_sequence) begin
                    fail("command fields changed before command_done");
                end
                if (countdown == 0) begin
                    pending = 1'b0;
                    commands_done++;
                    done_time = $realtime;
                    command_done   <= 1'b1;
                    command_error  <= responder_fail | ~opcode_known(command_opcode);
                    command_result <= responder_result;
                    clear_counters <= command_opcode == OPCODE_CLEAR_COUNTERS && !responder_fail;
                end else begin
                    countdown--;
                end
            end
            if (command_valid) begin
                commands_seen++;
                if (pending) begin
                    fail("command_valid while a command is running");
                end
                check(command_opcode === expect_opcode, $sformatf("command_opcode %h, expected %h", command_opcode, expect_opcode));
                check(command_session === expect_session, "command_session differs");
                check(command_key_handle === expect_key_handle, "command_key_handle differs");
                check(command_data === expect_data, $sformatf("command_data %h, expected %h", command_data, expect_data));
                check(command_sequence === expect_sequence, "command_sequence differs");
                pending   = 1'b1;
                countdown = responder_delay;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Core-side counters
    // ------------------------------------------------------------------------------

    logic [15:0] count [5];
    int          count_rate  = 0;
    bit          count_load  = 1'b0;
    logic [15:0] count_value [5];
    logic [15:0] static_counts [5] = '{16'h1234, 16'h0042, 16'h8000, 16'h0001, 16'hFFFF};
    logic [15:0] zero_counts [5]   = '{16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
    logic [15:0] full_counts [5]   = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};

    // Each increment during tracking is stamped, so that the age of a mirrored value
    // can be taken from the time the next value replaced it.
    bit          tracking = 1'b0;
    logic [15:0] track_base [5];
    realtime     track_time [5][TRACK_DEPTH];
    int          track_size [5];

    assign counters = {count[4], count[3], count[2], count[1], count[0]};

    always @(posedge clk) begin
        int which;
        if (rst || clear_counters) begin
            for (int i = 0; i < 5; i++) begin
                count[i] <= '0;
            end
        end else if (count_load) begin
            count_load = 1'b0;
            for (int i = 0; i < 5; i++) begin
                count[i] <= count_value[i];
            end
        end else if (count_rate != 0 && $urandom_range(count_rate - 1) == 0) begin
            which = $urandom_range(4);
            if (count[which] != 16'hFFFF) begin
                count[which] <= count[which] + 16'd1;
                if (tracking && track_size[which] < TRACK_DEPTH) begin
                    track_time[which][track_size[which]] = $realtime;
                    track_size[which]++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Crossing monitors
    // ------------------------------------------------------------------------------

    // The checks start with the first APB reset, before which nothing is defined.
    bit apb_reset_seen = 1'b0;

    // Held data must never change while the other side may sample it, and must have
    // been stable for the 1.0 ns crossing bound when it is sampled. Each side's data
    // changes only at its own clock edges, so it is compared just after every edge.
    logic [211:0] held_last;
    logic [128:0] result_last;
    logic [79:0]  counter_last;
    realtime      held_time    = 0;
    realtime      result_time  = 0;
    realtime      counter_time = 0;

    always @(posedge apb_pclk) begin
        logic [211:0] held_now;
        #1;
        held_now = {dut.cmd_opcode, dut.cmd_session, dut.cmd_key_handle, dut.data[0], dut.data[1],
                    dut.data[2], dut.data[3], dut.seq_hi, dut.seq_lo};
        if (held_now !== held_last) begin
            held_last = held_now;
            held_time = $realtime - 1;
            if (apb_reset_seen && core_reset_seen && !rst && dut.u_core_port.request_sync && !dut.u_core_port.port_busy
                    && !dut.u_core_port.recovering) begin
                fail("command fields changed while the core side samples them");
            end
        end
    end

    always @(posedge clk) begin
        logic [128:0] result_now;
        logic [79:0]  counter_now;
        #1;
        result_now  = {dut.result_error, dut.result_hold};
        counter_now = dut.counter_hold;
        if (result_now !== result_last) begin
            result_last = result_now;
            result_time = $realtime - 1;
            if (apb_reset_seen && !apb_rst && dut.command_state == 2'd1 && dut.port_ack_sync) begin
                fail("command result changed while the APB side samples it");
            end
        end
        if (counter_now !== counter_last) begin
            counter_last = counter_now;
            counter_time = $realtime - 1;
            if (apb_reset_seen && !apb_rst && dut.counter_request_sync && !dut.counter_ack) begin
                fail("counter snapshot changed while the APB side samples it");
            end
        end
    end

    always @(posedge clk) begin
        if (dut.u_core_port.command_take && $realtime - held_time < STABLE_LIMIT) begin
            fail("command fields sampled while changing");
        end
    end

    always @(posedge apb_pclk) begin
        if (apb_rst) begin
            apb_reset_seen = 1'b1;
        end
        if (apb_reset_seen && !apb_rst && dut.command_state == 2'd1 && dut.port_ack_sync && $realtime - result_time < STABLE_LIMIT) begin
            fail("command result sampled while changing");
        end
        if (apb_reset_seen && dut.counter_capture && $realtime - counter_time < STABLE_LIMIT) begin
            fail("counter snapshot sampled while changing");
        end
        if (apb_reset_seen && apb_pready && !(apb_psel && apb_penable)) begin
            fail("apb_pready outside an access phase");
        end
        if (apb_reset_seen && !apb_rst && irq !== |(dut.irq_status & dut.irq_enable)) begin
            fail("irq differs from IRQ_STATUS and IRQ_ENABLE");
        end
    end

    // corner cases that the reset sweeps must reach
    int lost_requests   = 0;
    int aborts          = 0;
    int apb_reset_busy  = 0;
    int apb_reset_acked = 0;

    always @(posedge clk) begin
        if (dut.u_core_port.lost_take) begin
            lost_requests++;
        end
    end

    always @(posedge apb_pclk) begin
        if (apb_reset_seen && !apb_rst && dut.command_state == 2'd1 && !dut.port_ack_sync && !dut.core_ready) begin
            aborts++;
        end
    end

    always @(posedge apb_rst) begin
        if (dut.u_core_port.port_busy && !dut.u_core_port.port_ack) begin
            apb_reset_busy++;
        end
        if (dut.u_core_port.port_ack) begin
            apb_reset_acked++;
        end
    end

    realtime irq_rise_time = 0;

    always @(posedge irq) irq_rise_time = $realtime;

    // ------------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------------

    // Every task starts and ends DRIVE_DELAY after a rising apb_pclk edge. The values
    // seen there were registered at that edge and are sampled at the next one.
    realtime sample_time;
    realtime finish_time;
    int      access_waits;

    task automatic apb_slot();
        @(posedge apb_pclk);
        #(DRIVE_DELAY);
    endtask

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] read_data, output logic slave_error);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = value;
        @(posedge apb_pclk);
        sample_time = $realtime;
        #(DRIVE_DELAY);
        apb_penable  = 1'b1;
        access_waits = 0;
        while (apb_pready !== 1'b1) begin
            access_waits++;
            if (access_waits > 1000) begin
                fail($sformatf("access to %h never completes", address));
                break;
            end
            @(posedge apb_pclk);
            sample_time = $realtime;
            #(DRIVE_DELAY);
        end
        read_data   = apb_prdata;
        slave_error = apb_pslverr;
        @(posedge apb_pclk);
        finish_time = $realtime;
        #(DRIVE_DELAY);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] value,
                             input bit expect_error = 1'b0, input int waits_allowed = 0);
        logic [31:0] unused;
        logic        slave_error;
        apb_access(1'b1, address, value, unused, slave_error);
        check(slave_error === expect_error, $sformatf("write %h to %h: pslverr %b, expected %b", value, address, slave_error, expect_error));
        check(access_waits <= waits_allowed, $sformatf("write to %h took %0d wait states", address, access_waits));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value,
                            input bit expect_error = 1'b0, input int waits_allowed = 0);
        logic slave_error;
        apb_access(1'b0, address, 32'd0, value, slave_error);
        check(slave_error === expect_error, $sformatf("read of %h: pslverr %b, expected %b", address, slave_error, expect_error));
        check(access_waits <= waits_allowed, $sformatf("read of %h took %0d wait states", address, access_waits));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF, input int waits_allowed = 0);
        logic [31:0] value;
        apb_read(address, value, 1'b0, waits_allowed);
        check((value & mask) === (expected & mask), $sformatf("read %h from %h, expected %h", value, address, expected & mask));
    endtask

    // polls until (register & mask) == expected
    task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input int reads_allowed, output int reads);
        logic [31:0] value;
        reads = 0;
        do begin
            apb_read(address, value);
            reads++;
        end while ((value & mask) !== expected && reads < reads_allowed);
        check((value & mask) === expected, $sformatf("%h never read %h under mask %h (last %h)", address, expected, mask, value));
    endtask

    // ------------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------------

    logic [31:0] model_data [4];
    logic [31:0] model_seq_lo;
    logic [31:0] model_seq_hi;
    logic [2:0]  model_irq_enable;
    logic [31:0] model_cmd;
    bit          model_cmd_known = 1'b0;

    task automatic write_command_data(input logic [127:0] data, input logic [63:0] sequence_number);
        for (int i = 0; i < 4; i++) begin
            model_data[i] = data[127-32*i -: 32];
            apb_write(ADDR_DATA0 + 12'(4*i), model_data[i]);
        end
        model_seq_lo = sequence_number[31:0];
        model_seq_hi = sequence_number[63:32];
        apb_write(ADDR_SEQ_LO, model_seq_lo);
        apb_write(ADDR_SEQ_HI, model_seq_hi);
    endtask

    task automatic expect_writable_state();
        for (int i = 0; i < 4; i++) begin
            apb_expect(ADDR_DATA0 + 12'(4*i), model_data[i]);
        end
        apb_expect(ADDR_SEQ_LO, model_seq_lo);
        apb_expect(ADDR_SEQ_HI, model_seq_hi);
        apb_expect(ADDR_IRQ_ENABLE, {29'd0, model_irq_enable});
        if (model_cmd_known) begin
            apb_expect(ADDR_CMD, model_cmd & 32'h00FF_FF0F);
        end
    endtask

    // ------------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------------

    realtime round_trip_worst = 0;
    realtime round_trip_best  = 1e18;

    // starts a command with fresh data; the caller waits for its end
    task automatic start_command(input logic [3:0] opcode, input int delay, input bit force_error);
        logic [127:0] data;
        logic [63:0]  sequence_number;
        data            = {$urandom, $urandom, $urandom, $urandom};
        sequence_number = {$urandom, $urandom};
        write_command_data(data, sequence_number);
        expect_opcode     = opcode;
        expect_session    = 8'($urandom);
        expect_key_handle = 8'($urandom);
        expect_data       = data;
        expect_sequence   = sequence_number;
        responder_delay   = delay;
        responder_fail    = force_error;
        responder_result  = {$urandom, $urandom, $urandom, $urandom};
        model_cmd         = {8'($urandom), expect_key_handle, expect_session, 4'($urandom), opcode};
        model_cmd_known   = 1'b1;
        apb_write(ADDR_CMD, model_cmd);
    endtask

    // runs one command to its end and checks status, result and interrupt
    task automatic run_command(input logic [3:0] opcode, input int delay, input bit force_error);
        int          seen_before;
        int          reads;
        bit          failed;
        realtime     started;
        logic [31:0] status;
        seen_before = commands_seen;
        start_command(opcode, delay, force_error);
        started = finish_time;
        apb_read(ADDR_CMD_STATUS, status);
        check(status[0] === 1'b1 || delay < 5, $sformatf("CMD_STATUS %h right after CMD", status));
        apb_poll(ADDR_CMD_STATUS, 32'h1, 32'h0, 2000, reads);
        failed = force_error || !opcode_known(opcode);
        apb_expect(ADDR_CMD_STATUS, {29'd0, failed, 2'b10});
        apb_expect(ADDR_STATUS, 32'h1);
        apb_expect(ADDR_IRQ_STATUS, {29'd0, IRQ_CMD_DONE}, {29'd0, IRQ_CMD_DONE});
        check(commands_seen == seen_before + 1, $sformatf("%0d commands reached the core, expected 1", commands_seen - seen_before));
        if (opcode == OPCODE_SESSION_READ && !failed) begin
            for (int i = 0; i < 4; i++) begin
                model_data[i] = responder_result[127-32*i -: 32];
            end
        end
        expect_writable_state();
        if (model_irq_enable[0] && delay == 0) begin
            if (irq_rise_time - started > round_trip_worst) begin
                round_trip_worst = irq_rise_time - started;
            end
            if (irq_rise_time - started < round_trip_best) begin
                round_trip_best = irq_rise_time - started;
            end
        end
        apb_write(ADDR_IRQ_STATUS, {29'd0, IRQ_CMD_DONE});
    endtask

    // ------------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------------

    int first_access_waits_worst = 0;

    task automatic pulse_core_reset(input realtime low_time);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
    endtask

    task automatic pulse_apb_reset(input realtime low_time);
        apb_presetn = 1'b0;
        #(low_time);
        apb_presetn = 1'b1;
    endtask

    // aligns to the first cycle after apb_rst falls and reads there
    task automatic first_access(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;
        apb_slot();
        while (apb_rst !== 1'b0) begin
            apb_slot();
        end
        apb_read(address, value, 1'b0, 20);
        check(value === expected, $sformatf("first access after reset read %h from %h, expected %h", value, address, expected));
        if (access_waits > first_access_waits_worst) begin
            first_access_waits_worst = access_waits;
        end
    endtask

    task automatic apb_registers_cleared();
        for (int i = 0; i < 4; i++) begin
            model_data[i] = '0;
        end
        model_seq_lo     = '0;
        model_seq_hi     = '0;
        model_irq_enable = '0;
    endtask

    // An APB reset of minimum length, offset after a command starts. The command must
    // still finish in the core, with BUSY set until it has. With scramble set, the
    // mirrors are given other values during the reset, as they would have at power-up.
    task automatic apb_reset_in_command(input realtime offset, input int delay, input bit scramble);
        int          seen_before;
        int          done_before;
        int          reads;
        logic [31:0] value;
        seen_before = commands_seen;
        done_before = commands_done;
        start_command(OPCODE_SESSION_READ, delay, 1'b0);
        #(offset);
        apb_presetn = 1'b0;
        if (scramble) begin
            for (int i = 0; i < 5; i++) begin
                dut.mirror[i] = ~static_counts[i];
            end
        end
        #(reset_minimum);
        apb_presetn = 1'b1;
        apb_registers_cleared();
        first_access(ADDR_ERR_DESC, {16'd0, static_counts[0]});
        check(commands_seen == seen_before + 1, $sformatf("APB reset at %0.0f ps: %0d commands reached the core", offset, commands_seen - seen_before));
        apb_read(ADDR_STATUS, value);
        check(value[1] === 1'b1 || commands_done > done_before, $sformatf("APB reset at %0.0f ps: not busy while the core runs", offset));
        if (value[1]) begin
            apb_write(ADDR_CMD, 32'h0000_0001, 1'b1);
            apb_write(ADDR_DATA0, 32'hFFFF_FFFF, 1'b1);
        end
        apb_poll(ADDR_STATUS, 32'h3, 32'h1, 400, reads);
        check(commands_done == done_before + 1, $sformatf("APB reset at %0.0f ps: BUSY cleared before the core finished", offset));
        apb_expect(ADDR_CMD_STATUS, 32'h0);
        apb_expect(ADDR_IRQ_STATUS, 32'h0);
        expect_writable_state();
        for (int i = 1; i < 5; i++) begin
            apb_expect(ADDR_ERR_DESC + 12'(4*i), {16'd0, static_counts[i]});
        end
        run_command(OPCODE_SESSION_READ, $urandom_range(30), 1'b0);
    endtask

    // A core reset of low_time, offset after a command starts. A reset of full length
    // must also be flagged and clear the mirrors.
    task automatic core_reset_in_command(input realtime offset, input realtime low_time, input bit full_length);
        int          seen_before;
        int          done_before;
        int          reads;
        realtime     reset_time;
        bit          finished;
        logic [31:0] value;
        logic [2:0]  flags;
        set_counters(static_counts);
        repeat (40) apb_slot();
        apb_write(ADDR_IRQ_STATUS, 32'h7);
        seen_before = commands_seen;
        done_before = commands_done;
        start_command(OPCODE_SESSION_READ, 20, 1'b0);
        #(offset);
        reset_time = $realtime;
        pulse_core_reset(low_time);
        finished = commands_done > done_before && done_time + 2 * CORE_HALF < reset_time;
        apb_slot();
        apb_poll(ADDR_CMD_STATUS, 32'h1, 32'h0, 200, reads);
        apb_read(ADDR_CMD_STATUS, value);
        check(value[1] === 1'b1, $sformatf("core reset at %0.0f ps: DONE clear", offset));
        check(value[2] === 1'b1 || finished, $sformatf("core reset at %0.0f ps: aborted command without ERROR", offset));
        if (!value[2]) begin
            for (int i = 0; i < 4; i++) begin
                model_data[i] = responder_result[127-32*i -: 32];
            end
        end
        expect_writable_state();
        flags = full_length ? IRQ_CORE_RESET | IRQ_CMD_DONE : IRQ_CMD_DONE;
        apb_expect(ADDR_IRQ_STATUS, {29'd0, flags}, {29'd0, flags | IRQ_ERROR});
        wait_core_ready();
        if (full_length) begin
            for (int i = 0; i < 5; i++) begin
                apb_expect(ADDR_ERR_DESC + 12'(4*i), 32'h0);
            end
        end
        repeat (30) apb_slot();
        check(commands_seen <= seen_before + 1, $sformatf("core reset at %0.0f ps: aborted command started again", offset));
        apb_write(ADDR_IRQ_STATUS, 32'h7);
        run_command(OPCODE_SESSION_READ, $urandom_range(30), 1'b0);
    endtask

    task automatic wait_core_ready();
        int reads;
        apb_poll(ADDR_STATUS, 32'h1, 32'h1, 200, reads);
    endtask

    task automatic set_counters(input logic [15:0] value [5]);
        @(negedge clk);
        count_value = value;
        count_load  = 1'b1;
        @(negedge clk);
        @(negedge clk);
        apb_slot();
    endtask

    // ------------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------------

    logic [31:0] value;
    logic        slave_error;
    int          reads;
    realtime     age_worst = 0;
    logic [11:0] unmapped [16]     = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h100, 12'h400,
                                       12'h800, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h022, 12'h04E, 12'h440};
    logic [11:0] read_only [8]     = '{ADDR_ID, ADDR_STATUS, ADDR_CMD_STATUS, 12'h040, 12'h044, 12'h048,
                                       12'h04C, 12'h050};

    initial begin
        #(TIME_LIMIT);
        $display("ERROR: time limit reached");
        $display("TEST FAIL");
        $fatal(1, "apb_registers test timed out");
    end

    initial begin
        #1;
        $display("apb_pclk half period %0d ps, phase %0d ps", apb_half, apb_phase);
        apb_registers_cleared();
        model_cmd = '0;

        // power-up reset and access in the first cycle after it
        #(100_000);
        rst_n = 1'b1;
        #(3_700);
        apb_presetn = 1'b1;
        first_access(ADDR_ERR_DESC, 32'd0);
        wait_core_ready();

        // an access that starts while the synchronized reset is still high
        apb_slot();
        pulse_apb_reset(reset_minimum);
        apb_slot();
        apb_read(ADDR_ID, value, 1'b0, 20);
        check(value === ID_VALUE, "ID read across the end of an APB reset");
        check(access_waits >= 1, "access during apb_rst had no wait state");

        // ------------------------------------------------------------------------------
        // Reset values
        // ------------------------------------------------------------------------------

        apb_expect(ADDR_ID, ID_VALUE);
        apb_expect(ADDR_STATUS, 32'h1);
        apb_expect(ADDR_IRQ_STATUS, 32'h0);
        apb_expect(ADDR_IRQ_ENABLE, 32'h0);
        apb_expect(ADDR_CMD_STATUS, 32'h0);
        for (int i = 0; i < 4; i++) begin
            apb_expect(ADDR_DATA0 + 12'(4*i), 32'h0);
        end
        apb_expect(ADDR_SEQ_LO, 32'h0);
        apb_expect(ADDR_SEQ_HI, 32'h0);
        for (int i = 0; i < 5; i++) begin
            apb_expect(ADDR_ERR_DESC + 12'(4*i), 32'h0);
        end

        // ------------------------------------------------------------------------------
        // Read-write registers
        // ------------------------------------------------------------------------------

        for (int pass = 0; pass < 4; pass++) begin
            for (int i = 0; i < 4; i++) begin
                model_data[i] = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : pass == 2 ? 32'hA5A5_5A5A ^ (32'h1 << (8*i)) : $urandom;
                apb_write(ADDR_DATA0 + 12'(4*i), model_data[i]);
            end
            model_seq_lo = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : $urandom;
            model_seq_hi = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : $urandom;
            apb_write(ADDR_SEQ_LO, model_seq_lo);
            apb_write(ADDR_SEQ_HI, model_seq_hi);
            model_irq_enable = pass == 0 ? 3'b111 : 3'($urandom);
            apb_write(ADDR_IRQ_ENABLE, pass == 0 ? 32'hFFFF_FFFF : {29'($urandom), model_irq_enable});
            expect_writable_state();
        end
        model_irq_enable = '0;
        apb_write(ADDR_IRQ_ENABLE, 32'h0);

        // back-to-back accesses without an idle cycle
        for (int i = 0; i < 4; i++) begin
            model_data[i] = 32'hC0DE_0000 + i;
            apb_access(1'b1, ADDR_DATA0 + 12'(4*i), model_data[i], value, slave_error);
            check(access_waits == 0 && slave_error === 1'b0, "back-to-back write");
        end
        for (int i = 3; i >= 0; i--) begin
            apb_access(1'b0, ADDR_DATA0 + 12'(4*i), 32'h0, value, slave_error);
            check(access_waits == 0 && value === model_data[i] && slave_error === 1'b0, "back-to-back read");
        end

        // ------------------------------------------------------------------------------
        // Error responses
        // ------------------------------------------------------------------------------

        begin
            foreach (unmapped[i]) begin
                apb_read(unmapped[i], value, 1'b1);
                apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
            end
            foreach (read_only[i]) begin
                apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
            end
            apb_expect(ADDR_ID, ID_VALUE);
            apb_expect(ADDR_STATUS, 32'h1);
            apb_expect(ADDR_CMD_STATUS, 32'h0);
            apb_expect(ADDR_IRQ_STATUS, 32'h0);
            for (int i = 0; i < 5; i++) begin
                apb_expect(ADDR_ERR_DESC + 12'(4*i), 32'h0);
            end
            expect_writable_state();
            check(commands_seen == 0, "an error response started a command");
        end

        // ------------------------------------------------------------------------------
        // Commands
        // ------------------------------------------------------------------------------

        model_irq_enable = IRQ_CMD_DONE;
        apb_write(ADDR_IRQ_ENABLE, {29'd0, model_irq_enable});
        for (int round = 0; round < 3; round++) begin
            run_command(OPCODE_KEY_INSTALL, round == 0 ? 0 : $urandom_range(40), 1'b0);
            run_command(OPCODE_SESSION_SETUP, round == 0 ? 0 : $urandom_range(40), 1'b0);
            run_command(OPCODE_SESSION_READ, round == 0 ? 0 : $urandom_range(40), 1'b0);
            run_command(OPCODE_SESSION_READ, $urandom_range(40), 1'b1);
            run_command(OPCODE_SESSION_CLOSE, 0, 1'b0);
            run_command(OPCODE_CLEAR_COUNTERS, $urandom_range(40), 1'b0);
            run_command(4'd0, 0, 1'b0);
            run_command(4'd6, 0, 1'b0);
            run_command(4'd15, 0, 1'b0);
            run_command(OPCODE_KEY_INSTALL, 0, 1'b1);
        end
        for (int i = 0; i < 20; i++) begin
            run_command(OPCODE_SESSION_READ, 0, 1'b0);
        end
        run_command(OPCODE_SESSION_SETUP, 3000, 1'b0);

        // guarded writes while busy, the interrupt line and its W1C bit
        begin
            logic [31:0] held_data [4];
            logic [31:0] held_seq_lo;
            logic [31:0] held_seq_hi;
            logic [31:0] held_cmd;
            start_command(OPCODE_SESSION_READ, 400, 1'b0);
            held_data   = model_data;
            held_seq_lo = model_seq_lo;
            held_seq_hi = model_seq_hi;
            held_cmd    = model_cmd;
            apb_expect(ADDR_STATUS, 32'h3);
            apb_expect(ADDR_CMD_STATUS, 32'h1);
            apb_write(ADDR_CMD, 32'h0000_0101, 1'b1);
            for (int i = 0; i < 4; i++) begin
                apb_write(ADDR_DATA0 + 12'(4*i), ~held_data[i], 1'b1);
            end
            apb_write(ADDR_SEQ_LO, ~held_seq_lo, 1'b1);
            apb_write(ADDR_SEQ_HI, ~held_seq_hi, 1'b1);
            model_irq_enable = IRQ_CMD_DONE | IRQ_ERROR;
            apb_write(ADDR_IRQ_ENABLE, {29'd0, model_irq_enable});
            apb_write(ADDR_IRQ_STATUS, 32'h7);
            check(irq === 1'b0, "irq high with nothing pending");
            for (int i = 0; i < 4; i++) begin
                apb_expect(ADDR_DATA0 + 12'(4*i), held_data[i]);
            end
            apb_expect(ADDR_SEQ_LO, held_seq_lo);
            apb_expect(ADDR_SEQ_HI, held_seq_hi);
            apb_expect(ADDR_CMD, held_cmd & 32'h00FF_FF0F);
            apb_poll(ADDR_CMD_STATUS, 32'h7, 32'h2, 200, reads);
            check(irq === 1'b1, "irq low after a command with CMD_DONE enabled");
            for (int i = 0; i < 4; i++) begin
                model_data[i] = responder_result[127-32*i -: 32];
            end
            expect_writable_state();
            apb_expect(ADDR_IRQ_STATUS, 32'h1);
            apb_expect(ADDR_IRQ_STATUS, 32'h1);
            apb_write(ADDR_IRQ_STATUS, 32'h6);
            apb_expect(ADDR_IRQ_STATUS, 32'h1);
            check(irq === 1'b1, "irq cleared by a W1C write of other bits");
            model_irq_enable = IRQ_ERROR;
            apb_write(ADDR_IRQ_ENABLE, {29'd0, model_irq_enable});
            check(irq === 1'b0, "irq high for a disabled bit");
            apb_write(ADDR_IRQ_STATUS, 32'h1);
            apb_expect(ADDR_IRQ_STATUS, 32'h0);
        end

        // ------------------------------------------------------------------------------
        // Counter mirrors
        // ------------------------------------------------------------------------------

        set_counters(static_counts);
        repeat (40) apb_slot();
        for (int i = 0; i < 5; i++) begin
            apb_expect(ADDR_ERR_DESC + 12'(4*i), {16'd0, static_counts[i]});
        end
        check(irq === 1'b1, "irq low after counters rose with ERROR enabled");
        apb_expect(ADDR_IRQ_STATUS, 32'h4);
        apb_write(ADDR_IRQ_STATUS, 32'h4);
        repeat (40) apb_slot();
        apb_expect(ADDR_IRQ_STATUS, 32'h0);

        set_counters(full_counts);
        repeat (40) apb_slot();
        for (int i = 0; i < 5; i++) begin
            apb_expect(ADDR_ERR_DESC + 12'(4*i), 32'h0000_FFFF);
        end
        apb_expect(ADDR_IRQ_STATUS, 32'h4);
        apb_write(ADDR_IRQ_STATUS, 32'h4);

        // a clear lowers the counters, which is not an error
        run_command(OPCODE_CLEAR_COUNTERS, 3, 1'b0);
        repeat (40) apb_slot();
        for (int i = 0; i < 5; i++) begin
            apb_expect(ADDR_ERR_DESC + 12'(4*i), 32'h0);
        end
        apb_expect(ADDR_IRQ_STATUS, 32'h0);

        // one increment of one counter
        @(negedge clk);
        count_value    = zero_counts;
        count_value[2] = 16'd1;
        count_load     = 1'b1;
        apb_slot();
        apb_poll(ADDR_IRQ_STATUS, 32'h4, 32'h4, AGE_LIMIT / 2, reads);
        apb_expect(ADDR_ERR_DESC + 12'h8, 32'h1);
        apb_write(ADDR_IRQ_STATUS, 32'h4);

        // mirror age under random increments
        @(negedge clk);
        for (int i = 0; i < 5; i++) begin
            track_base[i] = count[i];
            track_time[i][0] = $realtime;
            track_size[i]    = 1;
        end
        tracking = 1'b1;
        for (int phase = 0; phase < 3; phase++) begin
            count_rate = phase == 0 ? 1 : phase == 1 ? 7 : 60;
            for (int n = 0; n < 400; n++) begin
                int          which;
                int          index;
                realtime     age;
                which = n % 5;
                apb_read(ADDR_ERR_DESC + 12'(4*which), value);
                index = int'(value[15:0]) - int'(track_base[which]);
                if (value[31:16] !== 16'd0 || index < 0 || index >= track_size[which]
                        || track_time[which][index] > sample_time) begin
                    fail($sformatf("mirror %0d read %h, never a counter value by then", which, value));
                end else begin
                    age = 0;
                    if (index + 1 < track_size[which] && track_time[which][index+1] <= sample_time) begin
                        age = sample_time - track_time[which][index+1];
                    end
                    if (age > age_worst) begin
                        age_worst = age;
                    end
                end
            end
        end
        count_rate = 0;
        tracking   = 1'b0;
        for (int i = 0; i < 5; i++) begin
            check(track_size[i] < TRACK_DEPTH, "mirror age tracking overflowed");
        end
        check(age_worst <= AGE_LIMIT * apb_period, $sformatf("mirror age %0.0f ps over the limit", age_worst));
        apb_expect(ADDR_IRQ_STATUS, 32'h4);
        apb_write(ADDR_IRQ_STATUS, 32'h4);

        // ------------------------------------------------------------------------------
        // APB reset alone in mid-command
        // ------------------------------------------------------------------------------

        set_counters(static_counts);
        repeat (40) apb_slot();
        apb_write(ADDR_IRQ_STATUS, 32'h7);
        for (int offset = 0; offset < 90_000; offset += 1_700) begin
            apb_reset_in_command(offset, 20, 1'b0);
        end
        for (int offset = 0; offset < 40_000; offset += 3_700) begin
            apb_reset_in_command(offset, 300, offset == 0);
        end

        // ------------------------------------------------------------------------------
        // Core reset alone in mid-command
        // ------------------------------------------------------------------------------

        for (int offset = 0; offset < 90_000; offset += 1_300) begin
            core_reset_in_command(offset, reset_minimum, 1'b1);
        end

        // resets below the minimum, which the APB side can miss
        for (int offset = 0; offset < 40_000; offset += 1_900) begin
            core_reset_in_command(offset, 3_000, 1'b0);
        end

        // a long core reset: mirrors clear, CMD refused, data still writable
        set_counters(static_counts);
        repeat (40) apb_slot();
        apb_write(ADDR_IRQ_STATUS, 32'h7);
        apb_read(ADDR_CMD_STATUS, value);
        reads = commands_seen;
        rst_n = 1'b0;
        repeat (AGE_LIMIT) apb_slot();
        apb_expect(ADDR_STATUS, 32'h0);
        for (int i = 0; i < 5; i++) begin
            apb_expect(ADDR_ERR_DESC + 12'(4*i), 32'h0);
        end
        apb_write(ADDR_CMD, 32'h0000_0001, 1'b1);
        apb_expect(ADDR_CMD_STATUS, value);
        write_command_data({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom});
        expect_writable_state();
        repeat (100) apb_slot();
        rst_n = 1'b1;
        wait_core_ready();
        apb_expect(ADDR_IRQ_STATUS, {29'd0, IRQ_CORE_RESET});
        check(commands_seen == reads, "a command reached the core during its reset");
        run_command(OPCODE_KEY_INSTALL, 5, 1'b0);

        // ------------------------------------------------------------------------------
        // Result
        // ------------------------------------------------------------------------------

        $display("FIGURE apb_mirror_age_max_cycles %0.2f", age_worst / apb_period);
        $display("FIGURE apb_command_round_trip_min_cycles %0.2f", round_trip_best / apb_period);
        $display("FIGURE apb_command_round_trip_max_cycles %0.2f", round_trip_worst / apb_period);
        $display("FIGURE apb_first_access_waits_max %0d", first_access_waits_worst);
        $display("lost requests %0d, aborts %0d, APB resets with the core running %0d, with the result held %0d",
                 lost_requests, aborts, apb_reset_busy, apb_reset_acked);
        check(lost_requests > 0 && aborts > 0 && apb_reset_busy > 0 && apb_reset_acked > 0, "a reset corner case was never reached");
        $display("%0d checks, %0d commands", checks, commands_seen);
        if (errors == 0) begin
            $display("TEST PASS");
            $finish;
        end else begin
            $display("%0d errors", errors);
            $display("TEST FAIL");
            $fatal(1, "apb_registers test failed");
        end
    end

endmodule

// ------------------------------------------------------------------------------
// Kit clock gate model
// ------------------------------------------------------------------------------

// The kit has a simulation model of the RVT gate only, and the L cell has the same
// function, so the testbench maps it onto that model.
/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    ICGx1_ASAP7_75t_R u_model (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule
/* verilator lint_on DECLFILENAME */

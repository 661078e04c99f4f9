// ------------------------------------------------------------------------------
// key_table.sv    key and hash-subkey banks with key install
// ------------------------------------------------------------------------------

module key_table (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // Key of a handle for the planner
    input  logic         key_read,
    input  logic [7:0]   key_handle,
    output logic [127:0] key_value,

    // Hash subkey of a handle for a context load
    input  logic         subkey_read,
    input  logic [7:0]   subkey_handle,
    output logic [127:0] subkey_value,

    // Key install
    input  logic         install_valid,
    input  logic [7:0]   install_handle,
    input  logic [127:0] install_key,
    output logic         install_job_request,
    input  logic         install_job_taken,
    input  logic         install_result_valid,
    input  logic [127:0] install_result_block,
    output logic         install_done
);

    // ------------------------------------------------------------------------------
    // Install sequence
    // ------------------------------------------------------------------------------

    typedef enum logic [1:0] {
        INSTALL_IDLE,
        INSTALL_REQUEST,
        INSTALL_WAIT,
        INSTALL_DONE
    } install_state_t;

    install_state_t install_state;
    logic           pair_write;

    // The AES job E(K, 0) goes out over the controller's job bus. The key and its hash
    // subkey are written together when the result arrives, so a core reset during the
    // install leaves the handle with its old pair or the new one, never a mix.
    assign pair_write          = install_result_valid & (install_state == INSTALL_WAIT);
    assign install_job_request = install_state == INSTALL_REQUEST;
    assign install_done        = install_state == INSTALL_DONE;

    always_ff @(posedge clk) begin
        if (rst) begin
            install_state <= INSTALL_IDLE;
        end else begin
            case (install_state)
                INSTALL_IDLE: begin
                    if (install_valid) begin
                        install_state <= INSTALL_REQUEST;
                    end
                end
                INSTALL_REQUEST: begin
                    if (install_job_taken) begin
                        install_state <= INSTALL_WAIT;
                    end
                end
                INSTALL_WAIT: begin
                    if (pair_write) begin
                        install_state <= INSTALL_DONE;
                    end
                end
                default: begin
                    install_state <= INSTALL_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------------
    // Bank 5, keys
    // ------------------------------------------------------------------------------

    logic [127:0] key_read_data;
    logic         key_capture;
    logic         key_clk;

    sram_256x128 u_key (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (pair_write | key_read),
        .write_enable (pair_write),
        .address      (pair_write ? install_handle : key_handle),
        .write_data   (install_key),
        .read_data    (key_read_data)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            key_capture <= 1'b0;
        end else begin
            key_capture <= key_read & ~pair_write;
        end
    end

    clock_gate u_key_gate (
        .clk       (clk),
        .enable    (key_capture),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
        key_value <= key_read_data;
    end

    // ------------------------------------------------------------------------------
    // Bank 6, hash subkeys
    // ------------------------------------------------------------------------------

    logic [127:0] subkey_read_data;
    logic         subkey_capture;
    logic         subkey_clk;

    sram_256x128 u_hkey (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (pair_write | subkey_read),
        .write_enable (pair_write),
        .address      (pair_write ? install_handle : subkey_handle),
        .write_data   (install_result_block),
        .read_data    (subkey_read_data)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            subkey_capture <= 1'b0;
        end else begin
            subkey_capture <= subkey_read & ~pair_write;
        end
    end

    clock_gate u_subkey_gate (
        .clk       (clk),
        .enable    (subkey_capture),
        .scan_en   (scan_en),
        .gated_clk (subkey_clk)
    );

    always_ff @(posedge subkey_clk) begin
        subkey_value <= subkey_read_data;
    end

endmodule

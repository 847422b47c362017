// ======================================================================
// d2d_stripe_tx.sv
// FDI transmit register, sequence, stripe turn, slot bus
// ======================================================================

module d2d_stripe_tx #(
    parameter int DEPTH = 16
) (
    input  logic            clk,
    input  logic            rst_n,

    // FDI transmit
    input  logic [1023:0]   fdi_lp_data,
    input  logic            fdi_lp_valid,
    output logic            fdi_pl_trdy,

    // link control
    input  logic            open_data,
    input  logic            open_mgmt,
    input  logic [3:0]      tx_map,
    input  logic            turn_load,
    input  logic [1:0]      turn_load_index,
    input  logic            sequence_clear,
    input  logic [7:0]      ack_seq,
    input  logic [3:0]      tx_ready,

    // replay rows from the centre register
    input  logic            replay_row_valid,
    input  logic [255:0]    replay_row_data,
    input  logic [2:0]      replay_row_index,
    input  logic [3:0]      replay_dest,
    input  logic [7:0]      replay_seq,

    // management request
    input  logic            mgmt_done,
    output logic            mgmt_request,
    output logic            mgmt_write,
    output logic [7:0]      mgmt_addr,
    output logic [31:0]     mgmt_wdata,

    // status
    output logic [7:0]      next_seq,
    output logic            flit_open,
    output logic            flit_open_next,
    output logic            slot_busy,
    output logic            dropped,

    // slot bus
    output logic [3:0]      slot_select,
    output logic            slot_beat,
    output logic            slot_replay,
    output logic [2:0]      slot_row,
    output logic [7:0]      slot_seq,
    output logic [1023:0]   slot_data
);

    localparam logic [1:0] TYPE_DATA = 2'd1;
    localparam logic [1:0] TYPE_MGMT = 2'd2;
    localparam logic [3:0] PACE_CYCLES = 4'd8;

    // ------------------------------------------------------------------
    // Stripe turn functions
    // ------------------------------------------------------------------

    function automatic logic [1:0] next_live(input logic [3:0] map, input logic [1:0] index);
        logic [1:0] result;
        result = index;
        for (int step = 3; step >= 1; step--) begin
            if (map[2'(index + 2'(step))]) begin
                result = 2'(index + 2'(step));
            end
        end
        return result;
    endfunction

    function automatic logic [2:0] live_count(input logic [3:0] map);
        return 3'(map[0]) + 3'(map[1]) + 3'(map[2]) + 3'(map[3]);
    endfunction

    // ------------------------------------------------------------------
    // Beat acceptance and flit type
    // ------------------------------------------------------------------

    logic       trdy_data;
    logic       beat_due;
    logic       flit_is_data;
    logic       mgmt_busy;
    logic [1:0] turn_index;
    logic [7:0] sequence_count;
    logic [7:0] sequence_after;
    logic [3:0][3:0] pace;

    logic take;
    logic take_first;
    logic take_second;
    logic first_data;
    logic first_mgmt;
    logic first_dropped;
    logic second_data;

    assign take = fdi_lp_valid & fdi_pl_trdy;
    assign take_first = take & ~beat_due;
    assign take_second = take & beat_due;

    assign first_data = take_first & trdy_data & (fdi_lp_data[1:0] == TYPE_DATA);
    assign first_mgmt = take_first & (fdi_lp_data[1:0] == TYPE_MGMT);
    assign first_dropped = take_first & ~trdy_data & (fdi_lp_data[1:0] == TYPE_DATA);
    assign second_data = take_second & flit_is_data;

    // ------------------------------------------------------------------
    // Next turn, pacing and window
    // ------------------------------------------------------------------

    logic [1:0]      turn_next;
    logic [3:0][3:0] pace_next;
    logic [3:0]      pace_clear;
    logic            beat_due_next;
    logic            mgmt_busy_next;
    logic [7:0]      window_used;
    logic [7:0]      window_limit;
    logic            window_ok;
    logic            slice_ok;
    logic            trdy_next;

    always_comb begin
        if (turn_load) begin
            turn_next = turn_load_index;
        end else if (second_data) begin
            turn_next = next_live(tx_map, turn_index);
        end else begin
            turn_next = turn_index;
        end
    end

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            if (first_data && turn_index == 2'(m)) begin
                pace_next[m] = PACE_CYCLES;
            end else if (replay_row_valid && replay_dest[m] && replay_row_index == 3'd0) begin
                pace_next[m] = PACE_CYCLES;
            end else if (pace[m] != 4'd0) begin
                pace_next[m] = pace[m] - 4'd1;
            end else begin
                pace_next[m] = 4'd0;
            end
            pace_clear[m] = (pace_next[m] == 4'd0);
        end
    end

    assign beat_due_next = take_first | (beat_due & ~take_second);
    assign mgmt_busy_next = first_mgmt | (mgmt_busy & ~mgmt_done);

    assign window_used = sequence_count - ack_seq - 8'd1;
    assign window_limit = 8'(DEPTH) * 8'(live_count(tx_map));
    assign window_ok = (window_used < window_limit);

    assign slice_ok = tx_ready[turn_next] & pace_clear[turn_next];

    always_comb begin
        if (beat_due_next) begin
            trdy_next = 1'b1;
        end else if (mgmt_busy_next) begin
            trdy_next = 1'b0;
        end else if (open_data) begin
            trdy_next = slice_ok & window_ok;
        end else begin
            trdy_next = open_mgmt;
        end
    end

    // ------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fdi_pl_trdy <= 1'b0;
            trdy_data <= 1'b0;
            beat_due <= 1'b0;
            flit_is_data <= 1'b0;
            mgmt_busy <= 1'b0;
            turn_index <= 2'd0;
            pace <= '0;
            dropped <= 1'b0;
        end else begin
            fdi_pl_trdy <= trdy_next;
            if (!beat_due_next) begin
                trdy_data <= open_data;
            end
            beat_due <= beat_due_next;
            if (take_first) begin
                flit_is_data <= first_data;
            end
            mgmt_busy <= mgmt_busy_next;
            turn_index <= turn_next;
            pace <= pace_next;
            dropped <= first_dropped;
        end
    end

    // The number after the next is kept in a register of its own, so that
    // the flit type decoded at the FDI pins only selects it and never enters
    // the increment.
    always_ff @(posedge clk) begin
        if (!rst_n || sequence_clear) begin
            sequence_count <= 8'd0;
            sequence_after <= 8'd1;
        end else if (first_data) begin
            sequence_count <= sequence_after;
            sequence_after <= sequence_after + 8'd1;
        end
    end

    // ------------------------------------------------------------------
    // Management request
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mgmt_request <= 1'b0;
            mgmt_write <= 1'b0;
            mgmt_addr <= 8'd0;
            mgmt_wdata <= 32'd0;
        end else begin
            mgmt_request <= first_mgmt;
            if (first_mgmt) begin
                mgmt_write <= fdi_lp_data[8];
                mgmt_addr <= fdi_lp_data[23:16];
                mgmt_wdata <= fdi_lp_data[63:32];
            end
        end
    end

    // ------------------------------------------------------------------
    // Slot bus
    // ------------------------------------------------------------------

    logic [3:0] turn_select;

    always_comb begin
        turn_select = 4'd0;
        turn_select[turn_index] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_select <= 4'd0;
            slot_beat <= 1'b0;
            slot_replay <= 1'b0;
            slot_row <= 3'd0;
            slot_seq <= 8'd0;
        end else if (first_data) begin
            slot_select <= turn_select;
            slot_beat <= 1'b0;
            slot_replay <= 1'b0;
            slot_seq <= sequence_count;
        end else if (second_data) begin
            slot_select <= turn_select;
            slot_beat <= 1'b1;
            slot_replay <= 1'b0;
        end else if (replay_row_valid) begin
            slot_select <= replay_dest;
            slot_beat <= 1'b0;
            slot_replay <= 1'b1;
            slot_row <= replay_row_index;
            slot_seq <= replay_seq;
        end else begin
            slot_select <= 4'd0;
            slot_replay <= 1'b0;
        end
    end

    // Capture on every ready cycle, so lp_valid and the flit type stay off
    // the 1024-bit enable. The data only matters in the cycle after a take,
    // when slot_select is set. A replay row goes out on all four quarters,
    // so each stage row of a slice reads one quarter whatever the source.
    // Replay rows come only while FDI is closed, so the two loads never meet.
    always_ff @(posedge clk) begin
        if (replay_row_valid) begin
            slot_data <= {4{replay_row_data}};
        end else if (fdi_pl_trdy) begin
            slot_data <= fdi_lp_data;
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    assign next_seq = sequence_count;
    assign flit_open = beat_due;
    assign flit_open_next = beat_due_next;
    assign slot_busy = (slot_select != 4'd0) | (beat_due & flit_is_data);

endmodule

// ======================================================================
// d2d_merge_rx.sv
// Receive merge, grants and FDI receive register
// ======================================================================

module d2d_merge_rx (
    input  logic                 clk,
    input  logic                 rst_n,

    // slices
    input  logic [3:0][1023:0]   merge_data,
    input  logic [3:0]           rx_valid,
    input  logic [3:0][7:0]      rx_seq,
    output logic [3:0]           merge_grant,
    output logic                 merge_beat,
    output logic [3:0]           merge_shift,

    // receive map and reload
    input  logic [3:0]           rx_map,
    input  logic                 hold,
    input  logic [3:0]           ack_hold,
    input  logic                 load,
    input  logic [7:0]           load_seq,
    input  logic [1:0]           load_turn_index,
    output logic                 between,
    output logic [7:0]           expected_seq,
    output logic [7:0]           ack_seq,

    // management response
    input  logic                 response_valid,
    input  logic [63:0]          response_word,
    output logic                 response_done,

    // FDI receive
    output logic [1023:0]        fdi_pl_data,
    output logic                 fdi_pl_valid
);

    localparam logic [2:0] SETTLE_CYCLES = 3'd4;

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

    logic [7:0] expected;
    logic [1:0] turn_index;
    logic       response_first;
    logic       response_second;
    logic [2:0] settle;
    logic       ack_held;

    // ------------------------------------------------------------------
    // Grant decision
    // ------------------------------------------------------------------

    logic granting_first;
    logic slot_free;
    logic turn_match;
    logic start_response;
    logic start_flit;

    assign granting_first = (merge_grant != 4'd0) & ~merge_beat;
    assign slot_free = ~granting_first & ~response_first;

    assign turn_match = rx_valid[turn_index] & rx_map[turn_index] & (rx_seq[turn_index] == expected);

    assign start_response = slot_free & response_valid & ~response_second;
    assign start_flit = slot_free & ~start_response & ~hold & ~ack_held & (settle == 3'd0) & turn_match;

    // ------------------------------------------------------------------
    // Merge state
    // ------------------------------------------------------------------

    logic [7:0] expected_next;

    always_comb begin
        if (load) begin
            expected_next = load_seq;
        end else if (start_flit) begin
            expected_next = expected + 8'd1;
        end else begin
            expected_next = expected;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_grant <= 4'd0;
            merge_beat <= 1'b0;
            merge_shift <= 4'd0;
            expected <= 8'd0;
            ack_seq <= 8'hFF;
            turn_index <= 2'd0;
            response_first <= 1'b0;
            response_second <= 1'b0;
            settle <= 3'd0;
            ack_held <= 1'b0;
        end else begin
            if (granting_first) begin
                merge_beat <= 1'b1;
                merge_shift <= 4'd0;
            end else if (start_flit) begin
                merge_grant <= 4'd0;
                merge_grant[turn_index] <= 1'b1;
                merge_beat <= 1'b0;
                merge_shift <= 4'd0;
                merge_shift[turn_index] <= 1'b1;
            end else begin
                merge_grant <= 4'd0;
                merge_beat <= 1'b0;
                merge_shift <= 4'd0;
            end

            // The acknowledge trails expected by one, so a grant moves it to
            // the current expected and no decrement follows the grant decision.
            expected <= expected_next;
            if (load) begin
                ack_seq <= load_seq - 8'd1;
            end else if (start_flit) begin
                ack_seq <= expected;
            end

            if (load) begin
                turn_index <= load_turn_index;
            end else if (start_flit) begin
                turn_index <= next_live(rx_map, turn_index);
            end

            response_first <= start_response;
            response_second <= response_first;

            // A slice whose row 7 waits at RDI stops the acknowledge. The request is registered here, away from
            // the grant loop, because it crosses half the link.
            ack_held <= |ack_hold;

            if (load) begin
                settle <= SETTLE_CYCLES;
            end else if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Merge OR into the FDI receive register
    // ------------------------------------------------------------------

    // Each slice holds its next beat in a register, and only the granted one
    // passes. The two slices on either side of the centre are combined first,
    // and synthesis keeps the halves, so that only one bus from each side
    // reaches the centre column.
    (* keep *) logic [1023:0] merged_west;
    (* keep *) logic [1023:0] merged_east;
    logic [1023:0] merged;

    assign merged_west = (merge_data[0] & {1024{merge_grant[0]}}) | (merge_data[1] & {1024{merge_grant[1]}});
    assign merged_east = (merge_data[2] & {1024{merge_grant[2]}}) | (merge_data[3] & {1024{merge_grant[3]}});

    always_comb begin
        merged = merged_west | merged_east;
        if (response_first) begin
            merged[63:0] = merged[63:0] | response_word;
        end
    end

    always_ff @(posedge clk) begin
        fdi_pl_data <= merged;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fdi_pl_valid <= 1'b0;
        end else begin
            fdi_pl_valid <= (merge_grant != 4'd0) | response_first | response_second;
        end
    end

    assign response_done = response_second;
    assign between = ~granting_first;
    assign expected_seq = expected;

endmodule

// Pixel stream slave. Words are counted from the word with pix_tuser set and
// stored by their count, stripe index w at address w div 3 of bank 3 f + w mod 3.
// A load is allowed from reset, and again from the cycle after the sequencer's
// last read of a row, until the 1,344th word of the stripe. pix_tready drops in
// the cycle after that word, so its register looks at pix_tvalid and pix_tuser.
module tpe_pixel_in (
    input  logic         clk,
    input  logic         rst,

    input  logic         pix_tvalid,
    output logic         pix_tready,
    input  logic [127:0] pix_tdata,
    input  logic         pix_tlast,
    input  logic         pix_tuser,

    input  logic         cfg_valid,
    input  logic         stripe_released,
    output logic         stripe_loaded,

    output logic [5:0]   write_enable,
    output logic [7:0]   write_address,
    output logic [127:0] write_data,

    output logic         stripe_start,
    output logic         err_pix_framing,
    output logic         err_pix_order
);

    logic         pix_tready_q;
    logic         loading_q;
    logic         started_q;
    logic         stripe_loaded_q;
    logic         frame_q;
    logic [1:0]   bank_q;
    logic [7:0]   address_q;
    logic [5:0]   line_word_q;
    logic [5:0]   write_enable_q;
    logic [7:0]   write_address_q;
    logic [127:0] write_data_q;
    logic         stripe_start_q;
    logic         err_framing_q;
    logic         err_order_q;

    logic         accept;
    logic         restart;
    logic         store;
    logic         drop;
    logic         last_word;
    logic         complete;
    logic         loading_next;
    logic         line_end;
    logic [2:0]   bank_onehot;
    logic [5:0]   bank_select;

    // Word classification
    assign accept    = pix_tvalid & pix_tready_q;
    assign restart   = accept & pix_tuser;
    assign store     = accept & ~pix_tuser & started_q;
    assign drop      = accept & ~pix_tuser & ~started_q;
    assign last_word = frame_q & (address_q == 8'd223) & (bank_q == 2'd2);
    assign complete  = store & last_word;
    assign line_end  = line_word_q == 6'd41;

    // Load window and ready
    assign loading_next = (loading_q & ~complete) | stripe_released;

    always_ff @(posedge clk) begin
        if (rst) begin
            loading_q       <= 1'b1;
            pix_tready_q    <= 1'b0;
            stripe_loaded_q <= 1'b0;
        end else begin
            loading_q    <= loading_next;
            pix_tready_q <= loading_next & cfg_valid;
            if (complete) begin
                stripe_loaded_q <= 1'b1;
            end else if (stripe_released) begin
                stripe_loaded_q <= 1'b0;
            end
        end
    end

    // Stripe position of the next word
    always_ff @(posedge clk) begin
        if (rst) begin
            started_q   <= 1'b0;
            frame_q     <= 1'b0;
            bank_q      <= '0;
            address_q   <= '0;
            line_word_q <= '0;
        end else if (restart) begin
            started_q   <= 1'b1;
            frame_q     <= 1'b0;
            bank_q      <= 2'd1;
            address_q   <= '0;
            line_word_q <= 6'd1;
        end else if (store) begin
            if (complete) begin
                started_q <= 1'b0;
            end
            if (bank_q == 2'd2) begin
                bank_q <= '0;
                if (address_q == 8'd223) begin
                    address_q <= '0;
                    frame_q   <= ~frame_q;
                end else begin
                    address_q <= address_q + 8'd1;
                end
            end else begin
                bank_q <= bank_q + 2'd1;
            end
            if (line_end) begin
                line_word_q <= '0;
            end else begin
                line_word_q <= line_word_q + 6'd1;
            end
        end
    end

    // Bank write
    assign bank_onehot = 3'b001 << bank_q;
    assign bank_select = frame_q ? {bank_onehot, 3'b000} : {3'b000, bank_onehot};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_enable_q <= '0;
        end else if (restart) begin
            write_enable_q <= 6'b000001;
        end else if (store) begin
            write_enable_q <= bank_select;
        end else begin
            write_enable_q <= '0;
        end
    end

    always_ff @(posedge clk) begin
        write_address_q <= pix_tuser ? 8'd0 : address_q;
    end

    always_ff @(posedge clk) begin
        write_data_q <= pix_tdata;
    end

    // Framing events
    always_ff @(posedge clk) begin
        if (rst) begin
            stripe_start_q <= 1'b0;
            err_framing_q  <= 1'b0;
            err_order_q    <= 1'b0;
        end else begin
            stripe_start_q <= restart;
            err_framing_q  <= (restart & pix_tlast) | (store & (pix_tlast != line_end));
            err_order_q    <= drop | (restart & started_q);
        end
    end

    assign pix_tready      = pix_tready_q;
    assign stripe_loaded   = stripe_loaded_q;
    assign write_enable    = write_enable_q;
    assign write_address   = write_address_q;
    assign write_data      = write_data_q;
    assign stripe_start    = stripe_start_q;
    assign err_pix_framing = err_framing_q;
    assign err_pix_order   = err_order_q;

endmodule

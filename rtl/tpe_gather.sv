// Gather and unfold. The three banks of the read frame give a 48-byte span, and
// every third byte from the colour channel's offset is one of the 16 pixels of
// the patch row. Each pixel becomes INT8 by inverting its top bit. The SRAM data
// is only defined in the cycle after a read, so unfold_q loads only then.
module tpe_gather (
    input  logic              clk,
    input  logic              rst,

    input  logic [5:0][127:0] read_data,
    input  logic [1:0]        read_enable,
    input  logic [1:0]        read_channel,

    output logic [15:0][7:0]  unfold
);

    logic              valid_q;
    logic              frame_q;
    logic [1:0]        channel_q;
    logic [15:0][7:0]  unfold_q;

    logic [2:0][127:0] span_words;
    logic [47:0][7:0]  span;

    // Read qualifiers for the SRAM output cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q   <= 1'b0;
            frame_q   <= 1'b0;
            channel_q <= '0;
        end else begin
            valid_q   <= |read_enable;
            frame_q   <= read_enable[1];
            channel_q <= read_channel;
        end
    end

    // Frame select per bank pair
    for (genvar m = 0; m < 3; m++) begin : g_pair
        assign span_words[m] = frame_q ? read_data[3+m] : read_data[m];
    end

    assign span = span_words;

    // Channel pick and INT8 conversion
    always_ff @(posedge clk) begin
        if (valid_q) begin
            for (int i = 0; i < 16; i++) begin
                if (channel_q == 2'd0) begin
                    unfold_q[i] <= span[3*i] ^ 8'h80;
                end else if (channel_q == 2'd1) begin
                    unfold_q[i] <= span[3*i+1] ^ 8'h80;
                end else begin
                    unfold_q[i] <= span[3*i+2] ^ 8'h80;
                end
            end
        end
    end

    assign unfold = unfold_q;

endmodule

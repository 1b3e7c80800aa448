// Peak report link
//
// A send starts the 20-word packet, which leaves through the output registers without gaps of its
// own. The word after the one on the link waits in a staging register, so pk_ready only picks
// between holding and advancing ahead of each register, and pk_valid never waits for it.
module acq_report #(
  parameter int LANES = 10
) (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            send,
  input  logic            sat,
  input  logic [15:0]     blocks_m1,
  input  logic [23:0]     first_block,
  input  logic [8*24-1:0] peak_value,
  input  logic [8*4-1:0]  peak_lane,
  input  logic [8*9-1:0]  peak_hyp,
  input  logic [39:0]     noise,
  output logic            pk_valid,
  output logic [31:0]     pk_data,
  input  logic            pk_ready,
  output logic            header,
  output logic            done
);

  localparam int WORDS = 20;

  // Word to stage next; WORDS and above when no packet is being staged
  logic [4:0]  index;
  logic [31:0] word;
  logic [16:0] blocks;

  assign blocks = 17'(blocks_m1) + 17'd1;

  always_comb begin
    word = '0;
    if (index == 5'd0) begin
      word = {1'b1, sat, 9'd0, 4'(LANES), blocks};
    end else if (index == 5'd1) begin
      word = {8'd0, first_block};
    end else if (index == 5'd18) begin
      word = {12'd0, noise[39:20]};
    end else if (index == 5'd19) begin
      word = {12'd0, noise[19:0]};
    end
    for (int i = 0; i < 8; i++) begin
      if (index == 5'(2 + 2 * i)) begin
        word = {8'd0, peak_value[i*24 +: 24]};
      end else if (index == 5'(3 + 2 * i)) begin
        word = {19'd0, peak_lane[i*4 +: 4], peak_hyp[i*9 +: 9]};
      end
    end
  end

  // Staging and output registers
  logic [31:0] staged;
  logic        staged_valid;
  logic        advance;

  assign advance = pk_ready || !pk_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index <= 5'(WORDS);
      staged <= '0;
      staged_valid <= 1'b0;
      pk_valid <= 1'b0;
      pk_data <= '0;
      header <= 1'b0;
      done <= 1'b0;
    end else begin
      header <= advance && staged_valid && !pk_valid;
      done <= pk_valid && pk_ready && !staged_valid;
      if (advance) begin
        pk_valid <= staged_valid;
        pk_data <= staged;
        staged <= word;
        staged_valid <= index < 5'(WORDS);
      end
      if (send && index >= 5'(WORDS) && !staged_valid && !pk_valid) begin
        index <= '0;
      end else if (advance && index < 5'(WORDS)) begin
        index <= index + 5'd1;
      end
    end
  end

  // Once up, pk_valid and pk_data hold until the transfer
  assert property (@(posedge clk) disable iff (!core_rst_n) (pk_valid && !pk_ready) |=> (pk_valid && $stable(pk_data)));

endmodule

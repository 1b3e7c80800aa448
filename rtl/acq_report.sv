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
  input  logic            scan_en,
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

  // Word to stage next, one bit a word, all low when no packet is being staged. Each bit of the
  // word is an AND-OR of the fields that can reach it, so no index decode sits before staged.
  logic [WORDS-1:0] select;
  logic [31:0]      word;
  logic [16:0]      blocks;
  logic [31:0]      staged;
  logic             staged_valid;

  assign blocks = 17'(blocks_m1) + 17'd1;

  always_comb begin
    word = {1'b1, sat, 9'd0, 4'(LANES), blocks} & {32{select[0]}};
    word = word | ({8'd0, first_block} & {32{select[1]}});
    for (int i = 0; i < 8; i++) begin
      word = word | ({8'd0, peak_value[i*24 +: 24]} & {32{select[2+2*i]}});
      word = word | ({19'd0, peak_lane[i*4 +: 4], peak_hyp[i*9 +: 9]} & {32{select[3+2*i]}});
    end
    word = word | ({12'd0, noise[39:20]} & {32{select[18]}});
    word = word | ({12'd0, noise[19:0]} & {32{select[19]}});
  end

  // Control on the free clock
  logic advance;
  logic start;

  assign advance = pk_ready || !pk_valid;
  assign start = send && select == '0 && !staged_valid && !pk_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      header <= 1'b0;
      done <= 1'b0;
    end else begin
      header <= advance && staged_valid && !pk_valid;
      done <= pk_valid && pk_ready && !staged_valid;
    end
  end

  // Word select, loaded on a start and on each advance while a word is left
  logic select_clk;

  acq_clock_gate u_select_gate (
    .clk(clk),
    .enable(start | (advance & (select != '0))),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select <= '0;
    end else begin
      select <= {select[WORDS-2:0], start};
    end
  end

  // Staging and output registers, loaded on each advance while a packet is in them or on its way.
  // Outside a packet they hold zero, which is what an advance would load.
  logic output_clk;

  acq_clock_gate u_output_gate (
    .clk(clk),
    .enable(advance & (staged_valid | pk_valid | (select != '0))),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staged <= '0;
      staged_valid <= 1'b0;
      pk_valid <= 1'b0;
      pk_data <= '0;
    end else begin
      pk_valid <= staged_valid;
      pk_data <= staged;
      staged <= word;
      staged_valid <= select != '0;
    end
  end

  // Once up, pk_valid and pk_data hold until the transfer
  assert property (@(posedge clk) disable iff (!core_rst_n) (pk_valid && !pk_ready) |=> (pk_valid && $stable(pk_data)));

endmodule

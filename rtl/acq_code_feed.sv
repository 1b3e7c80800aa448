// Code feed
//
// The feed owns the code RAM. Code writes from the ring go in first, and otherwise it reads one
// word a cycle for the lanes, round robin among those whose request tag differs from the tag it
// served last. Each word goes back east with its lane and tag three cycles after the grant, taken
// straight from the register at the RAM's output pins.
module acq_code_feed #(
  parameter int LANES = 10
) (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               wr_valid,
  input  logic [7:0]         wr_addr,
  input  logic [15:0]        wr_data,
  input  logic [LANES*8-1:0] rq_addr,
  input  logic [LANES-1:0]   rq_tag,
  input  logic               search,
  output logic               cd_valid,
  output logic [3:0]         cd_lane,
  output logic               cd_tag,
  output logic [15:0]        cd_word
);

  // Round robin, starting after the lane served last
  logic [LANES-1:0] served_tag;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] pending_after;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] grant;
  logic [7:0]       grant_addr;
  logic [3:0]       grant_lane;
  logic             grant_tag;

  assign pending = search && !wr_valid ? rq_tag ^ served_tag : '0;
  assign pending_after = pending & after_last;
  assign candidates = pending_after != '0 ? pending_after : pending;
  assign grant = candidates & (~candidates + 1'b1);

  always_comb begin
    grant_addr = '0;
    grant_lane = '0;
    grant_tag = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        grant_addr = grant_addr | rq_addr[l*8 +: 8];
        grant_lane = grant_lane | 4'(l);
        grant_tag = grant_tag | rq_tag[l];
      end
    end
  end

  // Served tags follow the requests while no search runs, so no stale request is served later.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      served_tag <= '0;
      after_last <= '0;
    end else if (!search) begin
      served_tag <= rq_tag;
      after_last <= '0;
    end else if (grant != '0) begin
      served_tag <= served_tag ^ grant;
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

  // RAM port registers
  logic       ram_men;
  logic       ram_wen;
  logic       ram_ren;
  logic [7:0] ram_addr;
  logic [15:0] ram_din;
  logic [15:0] ram_dout;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
      ram_din <= '0;
    end else if (wr_valid) begin
      ram_men <= 1'b1;
      ram_wen <= 1'b1;
      ram_ren <= 1'b0;
      ram_addr <= wr_addr;
      ram_din <= wr_data;
    end else begin
      ram_men <= grant != '0;
      ram_wen <= 1'b0;
      ram_ren <= grant != '0;
      ram_addr <= grant_addr;
    end
  end

  acq_code_sram u_code_ram (
    .clk  (clk),
    .men  (ram_men),
    .wen  (ram_wen),
    .ren  (ram_ren),
    .addr (ram_addr),
    .din  (ram_din),
    .dout (ram_dout)
  );

  // Lane and tag travel beside the read
  logic       port_valid;
  logic [3:0] port_lane;
  logic       port_tag;
  logic       read_valid;
  logic [3:0] read_lane;
  logic       read_tag;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
      port_lane <= '0;
      port_tag <= 1'b0;
      read_valid <= 1'b0;
      read_lane <= '0;
      read_tag <= 1'b0;
      cd_valid <= 1'b0;
      cd_lane <= '0;
      cd_tag <= 1'b0;
      cd_word <= '0;
    end else begin
      port_valid <= grant != '0;
      port_lane <= grant_lane;
      port_tag <= grant_tag;
      read_valid <= port_valid;
      read_lane <= port_lane;
      read_tag <= port_tag;
      cd_valid <= read_valid;
      cd_lane <= read_lane;
      cd_tag <= read_tag;
      cd_word <= ram_dout;
    end
  end

endmodule

// =============================================================================
// key_input_buffer.sv: request input register, skid entry and beat decode
// =============================================================================

module key_input_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Request stream
  input  logic         s_axis_req_tvalid,
  output logic         s_axis_req_tready,
  input  logic [255:0] s_axis_req_tdata,
  input  logic [31:0]  s_axis_req_tkeep,
  input  logic         s_axis_req_tlast,
  input  logic [15:0]  s_axis_req_tuser,

  // Oldest held beat
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_last,
  output logic [15:0]  head_user,
  output logic         head_has_slash,
  output logic [4:0]   head_slash_position,
  output logic [4:0]   head_last_byte,
  input  logic         head_pop
);

  logic         ready;
  logic         input_valid;
  logic [255:0] input_data;
  logic [31:0]  input_keep;
  logic         input_last;
  logic [15:0]  input_user;
  logic         input_clk;
  logic [31:0]  slash_mask;
  logic [31:0]  slash_seen;
  logic         input_has_slash;
  logic [4:0]   input_slash_position;
  logic [4:0]   input_last_byte;

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic [15:0]  skid_user;
  logic         skid_has_slash;
  logic [4:0]   skid_slash_position;
  logic [4:0]   skid_last_byte;
  logic         skid_clk;
  logic         skid_load;

  logic [1:0]   occupancy;

  // ===========================================================================
  // Input register
  // ===========================================================================

  // The port lands in flip-flops with no logic in front, since the inputs
  // arrive late in the cycle. The register loads whenever ready is high.
  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ready | reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= s_axis_req_tdata;
    input_keep <= s_axis_req_tkeep;
    input_last <= s_axis_req_tlast;
    input_user <= s_axis_req_tuser;
  end

  // While ready is high the held beat always leaves, to the skid entry or on.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else if (ready) begin
      input_valid <= s_axis_req_tvalid;
    end else if (input_valid && (!skid_valid || head_pop)) begin
      input_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Beat decode
  // ===========================================================================

  // First slash, as the lowest set bit of the slash mask
  always_comb begin
    for (int x = 0; x < 32; x++) begin
      slash_mask[x] = input_keep[x] && input_data[8 * x +: 8] == 8'h2F;
    end

    slash_seen = slash_mask;
    for (int level = 0; level < 5; level++) begin
      slash_seen = slash_seen | (slash_seen << (1 << level));
    end

    input_slash_position = 5'd0;
    for (int x = 1; x < 32; x++) begin
      if (slash_mask[x] && !slash_seen[x - 1]) begin
        input_slash_position = input_slash_position | 5'(x);
      end
    end
  end

  assign input_has_slash = slash_seen[31];

  // Index of the last valid byte; tkeep is a run of ones from bit 0
  always_comb begin
    input_last_byte = 5'd0;
    for (int x = 0; x < 31; x++) begin
      if (input_keep[x] && !input_keep[x + 1]) begin
        input_last_byte = input_last_byte | 5'(x);
      end
    end
    if (input_keep[31]) begin
      input_last_byte = 5'd31;
    end
  end

  // ===========================================================================
  // Skid entry
  // ===========================================================================

  // The skid entry keeps the decode rather than tkeep, so that the head's
  // decode is a narrow select.
  assign skid_load = input_valid && (skid_valid ? head_pop : !head_pop);

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load | reset),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data           <= input_data;
    skid_last           <= input_last;
    skid_user           <= input_user;
    skid_has_slash      <= input_has_slash;
    skid_slash_position <= input_slash_position;
    skid_last_byte      <= input_last_byte;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (head_pop) begin
      skid_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Head and ready
  // ===========================================================================

  assign head_valid          = input_valid | skid_valid;
  assign head_data           = skid_valid ? skid_data : input_data;
  assign head_last           = skid_valid ? skid_last : input_last;
  assign head_user           = skid_valid ? skid_user : input_user;
  assign head_has_slash      = skid_valid ? skid_has_slash : input_has_slash;
  assign head_slash_position = skid_valid ? skid_slash_position : input_slash_position;
  assign head_last_byte      = skid_valid ? skid_last_byte : input_last_byte;

  // Ready stays high only if one more beat would still fit after this cycle,
  // counting a beat as arriving whenever ready is high.
  assign occupancy = {1'b0, input_valid} + {1'b0, skid_valid} + {1'b0, ready};

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= (occupancy <= {1'b0, head_pop} + 2'd1);
    end
  end

  assign s_axis_req_tready = ready;

endmodule

// =============================================================================
// key_builder.sv: request framing and key row writes
// =============================================================================

module key_builder
  import ucm_pkg::*;
  import key_row_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Request stream
  input  logic                 s_axis_req_tvalid,
  output logic                 s_axis_req_tready,
  input  logic [255:0]         s_axis_req_tdata,
  input  logic [31:0]          s_axis_req_tkeep,
  input  logic                 s_axis_req_tlast,
  input  logic [15:0]          s_axis_req_tuser,

  // Slot allocation
  output logic                 slot_alloc_valid,
  input  logic                 slot_alloc_ready,
  input  logic [SLOT_BITS-1:0] slot_alloc_slot,
  output logic [FLOW_BITS-1:0] slot_alloc_flow,

  // Key completion to the slot table
  output logic                 key_done_valid,
  output logic [SLOT_BITS-1:0] key_done_slot,
  output logic                 key_done_truncated,

  // Key completion to walk setup and the start offsets
  output logic                 key_complete,
  output logic [SLOT_BITS-1:0] complete_slot,
  output logic [6:0]           complete_length_minus_one,
  output logic [6:0]           complete_start,
  input  logic                 queue_full,

  // Key store port
  input  logic [1:0]           builder_grant,
  output logic [1:0]           builder_write,
  output logic [1:0]           builder_read,
  output logic [7:0]           builder_address,
  output logic [255:0]         builder_data,
  input  logic [255:0]         store_read_data
);

  typedef enum logic [1:0] {
    BEAT_HOST  = 2'd0,
    BEAT_SLASH = 2'd1,
    BEAT_PATH  = 2'd2
  } beat_kind_t;

  // Completion with no store write
  localparam row_write_t END_MARK = {2'd0, SOURCE_HOST, SOURCE_HOST, 2'b00, 1'b0, 1'b0};

  // Input buffer head
  logic                 head_valid;
  logic [255:0]         head_data;
  logic                 head_last;
  logic [15:0]          head_user;
  logic                 head_pop;

  // Request state
  logic                 expect_first;
  logic [1:0]           beat_index;
  logic                 beat_wrapped;
  logic                 in_path;
  logic [4:0]           path_split;
  logic [6:0]           host_length;
  logic                 path_active;
  logic [1:0]           path_row;
  logic [1:0]           path_limit;
  logic [SLOT_BITS-1:0] request_slot;

  // Decode of the head beat
  logic [1:0]           beat;
  logic                 wrapped;
  logic [1:0]           host_row;
  logic                 has_slash;
  logic [4:0]           slash_position;
  logic [4:0]           last_byte;
  beat_kind_t           kind;
  logic [4:0]           split;
  logic [31:0]          upper;
  logic [1:0]           tail_halves;
  row_write_t           first_write;
  row_write_t           second_write;
  logic [1:0]           writes;
  logic [6:0]           host_total;
  logic                 no_path;
  logic                 truncated;
  logic [6:0]           length_minus_one;

  // Beat register
  logic                 beat_valid;
  logic                 beat_phase;
  logic [255:0]         beat_data;
  logic                 beat_last;
  beat_kind_t           beat_kind;
  logic [4:0]           beat_split;
  logic [31:0]          beat_upper;
  row_write_t           beat_first_write;
  row_write_t           beat_second_write;
  logic [1:0]           beat_writes;
  logic [SLOT_BITS-1:0] beat_slot;
  logic                 beat_truncated;
  logic [6:0]           beat_length_minus_one;
  logic [6:0]           beat_start;
  logic                 beat_clk;

  // Row write hand-over
  row_write_t           current_write;
  logic                 final_write;
  logic                 writer_accept;
  logic                 writer_load;
  logic                 beat_finish;
  logic                 beat_accept;
  logic [255:0]         row_data;
  logic                 complete_truncated;

  // ===========================================================================
  // Input buffer
  // ===========================================================================

  key_input_buffer u_input_buffer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .s_axis_req_tvalid   (s_axis_req_tvalid),
    .s_axis_req_tready   (s_axis_req_tready),
    .s_axis_req_tdata    (s_axis_req_tdata),
    .s_axis_req_tkeep    (s_axis_req_tkeep),
    .s_axis_req_tlast    (s_axis_req_tlast),
    .s_axis_req_tuser    (s_axis_req_tuser),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_last           (head_last),
    .head_user           (head_user),
    .head_has_slash      (has_slash),
    .head_slash_position (slash_position),
    .head_last_byte      (last_byte),
    .head_pop            (head_pop)
  );

  // A first beat leaves the buffer only together with its slot allocation.
  assign head_pop         = head_valid && beat_accept && (!expect_first || slot_alloc_ready);
  assign slot_alloc_valid = head_valid && beat_accept && expect_first && slot_alloc_ready;
  assign slot_alloc_flow  = head_user;

  // ===========================================================================
  // Beat decode
  // ===========================================================================

  // Position in the request
  assign beat     = expect_first ? 2'd0 : beat_index;
  assign wrapped  = !expect_first && beat_wrapped;
  assign host_row = ~beat;

  // Kind and split
  always_comb begin
    if (!expect_first && in_path) begin
      kind  = BEAT_PATH;
      split = path_split;
    end else if (has_slash) begin
      kind  = BEAT_SLASH;
      split = slash_position;
    end else begin
      kind  = BEAT_HOST;
      split = head_last ? last_byte + 5'd1 : 5'd0;
    end
  end

  // Row bytes at or above 32 - split, registered apart from split to keep
  // the rotation's select fanout off the row select
  always_comb begin
    for (int y = 0; y < 32; y++) begin
      upper[y] = y + int'(split) >= 32;
    end
  end

  // Halves holding a hostname tail
  assign tail_halves = {1'b1, split > 5'd16};

  // ===========================================================================
  // Row write plan
  // ===========================================================================

  // A beat gives at most two row writes, and only a last beat gives two. The
  // last beat of a request always gives one, so that its key completes. Row
  // bytes past the key's end take whatever their source holds.
  always_comb begin
    row_write_t host_full;
    row_write_t host_tail;
    row_write_t slash_row;
    row_write_t path_flush;
    row_write_t path_previous;
    row_write_t limit_row;
    logic       path_at_limit;
    logic       flush_at_limit;

    host_full      = {host_row, SOURCE_HOST, SOURCE_HOST, 2'b11, 1'b0, 1'b0};
    host_tail      = {host_row, SOURCE_HOST, SOURCE_HOST, tail_halves, 1'b0, 1'b0};
    slash_row      = {2'd0, SOURCE_SLASH, SOURCE_SLASH, 2'b01, 1'b0, 1'b0};
    path_flush     = {path_row + 2'd1, SOURCE_PATH, SOURCE_PATH, 2'b11, 1'b0, 1'b0};
    path_previous  = {path_row, SOURCE_PATH, SOURCE_HELD, 2'b11, 1'b0, 1'b0};
    path_at_limit  = path_row == path_limit;
    flush_at_limit = path_row + 2'd1 == path_limit;

    // The path row that meets the hostname tail keeps the tail's bytes.
    limit_row             = path_previous;
    limit_row.halves      = {split < 5'd16, 1'b1};
    limit_row.merge       = split != 5'd16;
    limit_row.merge_upper = 1'b1;

    first_write  = END_MARK;
    second_write = END_MARK;
    writes       = 2'd0;

    case (kind)

      // Hostname beat; a request with no path gets a slash in row 0
      BEAT_HOST: begin
        writes      = 2'd1;
        first_write = host_full;
        if (head_last && split != 5'd0) begin
          first_write       = host_tail;
          first_write.merge = wrapped && split != 5'd16;
        end
        if (head_last && !wrapped) begin
          if (beat == 2'd3 && split != 5'd0) begin
            first_write.halves       = 2'b11;
            first_write.lower_source = SOURCE_SLASH;
          end else if (beat != 2'd3) begin
            second_write = slash_row;
            writes       = 2'd2;
          end
        end
      end

      // Hostname tail, then the start of the path in row 0
      BEAT_SLASH: begin
        path_flush.row = 2'd0;
        if (wrapped) begin
          if (split != 5'd0) begin
            first_write       = host_tail;
            first_write.merge = split != 5'd16;
            writes            = 2'd1;
          end else if (head_last) begin
            writes = 2'd1;
          end
        end else if (head_last && split != 5'd0 && beat == 2'd3) begin
          first_write = {2'd0, SOURCE_HOST, SOURCE_PATH, 2'b11, 1'b0, 1'b0};
          writes      = 2'd1;
        end else if (split != 5'd0) begin
          first_write  = host_tail;
          second_write = path_flush;
          writes       = head_last ? 2'd2 : 2'd1;
        end else if (head_last) begin
          first_write = path_flush;
          writes      = 2'd1;
        end
      end

      // Path beat: completes the previous path row, and on the last beat
      // writes the row it starts
      default: begin
        if (path_active) begin
          first_write = path_previous;
          if (path_at_limit && split != 5'd0) begin
            first_write = limit_row;
          end
          writes = 2'd1;
          if (head_last && !path_at_limit && last_byte >= split) begin
            second_write = path_flush;
            if (flush_at_limit && split != 5'd0) begin
              second_write              = limit_row;
              second_write.row          = path_row + 2'd1;
              second_write.lower_source = SOURCE_PATH;
            end
            writes = 2'd2;
          end
        end else if (head_last) begin
          writes = 2'd1;
        end
      end

    endcase
  end

  // ===========================================================================
  // Key length, start and truncation
  // ===========================================================================

  // Hostname length modulo 128, for the key start (128 - length) mod 128
  always_comb begin
    case (kind)
      BEAT_HOST:  host_total = {beat, 5'd0} + {2'd0, last_byte} + 7'd1;
      BEAT_SLASH: host_total = {beat, slash_position};
      default:    host_total = host_length;
    endcase
  end

  // A key is cut when the request runs past 128 bytes, or when a request of
  // exactly 128 bytes with no path gets its slash.
  assign no_path          = kind == BEAT_HOST;
  assign truncated        = wrapped || (beat == 2'd3 && last_byte == 5'd31 && no_path);
  assign length_minus_one = truncated ? 7'd127 : {beat, 5'd0} + {2'd0, last_byte} + {6'd0, no_path};

  // ===========================================================================
  // Request state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      beat_index   <= 2'd0;
      beat_wrapped <= 1'b0;
      in_path      <= 1'b0;
      path_active  <= 1'b0;
    end else if (head_pop) begin
      expect_first <= head_last;
      beat_index   <= beat + 2'd1;
      beat_wrapped <= wrapped || beat == 2'd3;
      in_path      <= kind != BEAT_HOST;
      if (kind == BEAT_SLASH) begin
        path_active <= !wrapped;
      end else if (kind == BEAT_PATH && path_row == path_limit) begin
        path_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      if (expect_first) begin
        request_slot <= slot_alloc_slot;
      end
      if (kind == BEAT_SLASH) begin
        path_split  <= slash_position;
        host_length <= host_total;
        path_row    <= 2'd0;
        path_limit  <= ~beat;
      end else if (kind == BEAT_PATH) begin
        path_row    <= path_row + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Beat register
  // ===========================================================================

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (head_pop | reset),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data             <= head_data;
    beat_last             <= head_last;
    beat_kind             <= kind;
    beat_split            <= split;
    beat_upper            <= upper;
    beat_first_write      <= first_write;
    beat_second_write     <= second_write;
    beat_writes           <= writes;
    beat_slot             <= expect_first ? slot_alloc_slot : request_slot;
    beat_truncated        <= truncated;
    beat_length_minus_one <= length_minus_one;
    beat_start            <= 7'd0 - host_total;
  end

  // Writes of the beat are handed over one a cycle
  assign current_write = beat_phase ? beat_second_write : beat_first_write;
  assign final_write   = beat_phase || beat_writes == 2'd1;
  assign writer_load   = beat_valid && beat_writes != 2'd0 && writer_accept;
  assign beat_finish   = beat_valid && (beat_writes == 2'd0 || (writer_accept && final_write));
  assign beat_accept   = !beat_valid || beat_finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_phase <= 1'b0;
    end else begin
      if (head_pop) begin
        beat_valid <= 1'b1;
      end else if (beat_finish) begin
        beat_valid <= 1'b0;
      end
      if (beat_finish || !beat_valid) begin
        beat_phase <= 1'b0;
      end else if (writer_load) begin
        beat_phase <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Row assembly and row writer
  // ===========================================================================

  key_row_assembly u_row_assembly (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .beat_data      (beat_data),
    .split          (beat_split),
    .upper          (beat_upper),
    .upper_source   (current_write.upper_source),
    .lower_source   (current_write.lower_source),
    .held_load      (beat_finish && beat_kind != BEAT_HOST),
    .row_data       (row_data)
  );

  key_row_writer u_row_writer (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .load                      (writer_load),
    .accept                    (writer_accept),
    .row                       (current_write.row),
    .halves                    (current_write.halves),
    .merge                     (current_write.merge),
    .merge_upper               (current_write.merge_upper),
    .slot                      (beat_slot),
    .split                     (beat_split),
    .row_data                  (row_data),
    .key_end                   (beat_last && final_write),
    .truncated                 (beat_truncated),
    .length_minus_one          (beat_length_minus_one),
    .start                     (beat_start),
    .grant                     (builder_grant),
    .store_write               (builder_write),
    .store_read                (builder_read),
    .address                   (builder_address),
    .write_data                (builder_data),
    .read_data                 (store_read_data),
    .queue_full                (queue_full),
    .key_complete              (key_complete),
    .complete_slot             (complete_slot),
    .complete_truncated        (complete_truncated),
    .complete_length_minus_one (complete_length_minus_one),
    .complete_start            (complete_start)
  );

  // ===========================================================================
  // Key completion to the slot table
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      key_done_valid <= 1'b0;
    end else begin
      key_done_valid <= key_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (key_complete) begin
      key_done_slot      <= complete_slot;
      key_done_truncated <= complete_truncated;
    end
  end

endmodule

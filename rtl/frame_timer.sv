module frame_timer
  import flatfish_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        locked,
  input  logic        lock_acquire,
  input  logic        lock_lost,
  input  logic [11:0] header_len,
  input  logic [9:0]  periods,
  input  logic [10:0] data_len,
  input  logic [17:0] ref_seed,
  input  logic [7:0]  sosf_index,
  input  logic [17:0] payload_seed,

  output logic        at_check,
  output logic        checked,
  output logic        superframe_start,
  output logic [31:0] superframes,

  output logic        tag_forward,
  output logic [1:0]  tag_kind,
  output logic [1:0]  tag_rot,
  output logic        tag_sof,
  output logic        tag_pilot_valid,
  output logic [6:0]  tag_chip,
  output logic [1:0]  tag_pilot_rot,
  output logic        tag_first,
  output logic [3:0]  tag_slot,
  output logic        tag_first_pilot,
  output logic        tag_field_end,
  output logic        tag_last_period
);

  localparam int LAST_CHIP = FIELD_CHIPS + DELAY_TAPS - 2;
  localparam logic [11:0] CHECK_POSITION = 12'(SOSF_LEN - 1);

  // position of the symbol now at the input, with flags that are decoded one symbol ahead
  logic        in_header;
  logic [11:0] header_count;
  logic [9:0]  period_count;
  logic [10:0] chip_count;
  logic        at_sof;
  logic        in_sosf;
  logic        at_first_pilot;
  logic        in_pilot;
  logic        in_window;
  logic        at_last_chip;
  logic        forwarding;

  logic        advance;
  logic [11:0] header_count_next;
  logic [9:0]  period_count_next;
  logic [10:0] chip_count_next;
  logic        header_last;
  logic        period_last;
  logic        frame_last;
  logic        short_header;

  // last positions, a cycle behind the shadows, which change at least a header before they are needed
  logic [11:0] header_end;
  logic [11:0] period_end;
  logic [9:0]  frame_end;

  always_ff @(posedge clk) begin
    header_end <= header_len - 12'd1;
    period_end <= 12'(FIELD_CHIPS - 1) + 12'(data_len);
    frame_end <= periods - 10'd1;
  end

  assign advance = in_valid & locked;
  assign header_count_next = header_count + 12'd1;
  assign period_count_next = period_count + 10'd1;
  assign chip_count_next = chip_count + 11'd1;
  assign header_last = in_header & (header_count == header_end);
  assign period_last = ~in_header & (12'(chip_count) == period_end);
  assign frame_last = period_last & (period_count == frame_end);
  assign short_header = (header_end == CHECK_POSITION);

  assign superframe_start = advance & frame_last;
  assign at_check = locked & in_header & (header_count == CHECK_POSITION);

  logic position_clk;

  clock_gate u_position_gate (
    .clk(clk),
    .enable(advance | lock_acquire | reset),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  // a new lock places the symbol that found it at SOSF symbol 269
  always_ff @(posedge position_clk) begin
    if (reset) begin
      in_header <= 1'b1;
      header_count <= 12'd0;
      period_count <= 10'd0;
      chip_count <= 11'd0;
      at_sof <= 1'b1;
      in_sosf <= 1'b1;
      at_first_pilot <= 1'b0;
      in_pilot <= 1'b0;
      in_window <= 1'b0;
      at_last_chip <= 1'b0;
    end else if (lock_acquire) begin
      at_sof <= 1'b0;
      in_sosf <= 1'b0;
      in_header <= ~short_header;
      header_count <= 12'(SOSF_LEN);
      period_count <= 10'd0;
      chip_count <= 11'd0;
      at_first_pilot <= short_header;
      in_pilot <= short_header;
      in_window <= short_header;
      at_last_chip <= 1'b0;
    end else if (in_header) begin
      at_sof <= 1'b0;
      in_sosf <= (header_count < CHECK_POSITION);
      at_first_pilot <= header_last;
      in_pilot <= header_last;
      in_window <= header_last;
      at_last_chip <= 1'b0;
      if (header_last) begin
        in_header <= 1'b0;
        period_count <= 10'd0;
        chip_count <= 11'd0;
      end else begin
        header_count <= header_count_next;
      end
    end else if (period_last) begin
      at_sof <= frame_last;
      in_sosf <= frame_last;
      at_first_pilot <= 1'b0;
      in_pilot <= ~frame_last;
      in_window <= ~frame_last;
      at_last_chip <= 1'b0;
      chip_count <= 11'd0;
      if (frame_last) begin
        in_header <= 1'b1;
        header_count <= 12'd0;
      end else begin
        period_count <= period_count_next;
      end
    end else begin
      at_first_pilot <= 1'b0;
      in_pilot <= (chip_count < 11'(FIELD_CHIPS - 1));
      in_window <= (chip_count < 11'(LAST_CHIP));
      at_last_chip <= (chip_count == 11'(LAST_CHIP - 1));
      chip_count <= chip_count_next;
    end
  end

  // forwarding runs from the first superframe start after lock to the check that loses it
  always_ff @(posedge clk) begin
    if (reset) begin
      forwarding <= 1'b0;
      checked <= 1'b0;
    end else begin
      if (lock_lost) begin
        forwarding <= 1'b0;
      end else if (superframe_start) begin
        forwarding <= 1'b1;
      end
      if (superframe_start) begin
        checked <= 1'b0;
      end else if (lock_acquire | (advance & at_check)) begin
        checked <= 1'b1;
      end
    end
  end

  logic superframe_clk;

  clock_gate u_superframe_gate (
    .clk(clk),
    .enable(superframe_start | reset),
    .test_enable(scan_en),
    .gated_clk(superframe_clk)
  );

  always_ff @(posedge superframe_clk) begin
    if (reset) begin
      superframes <= 32'd0;
    end else begin
      superframes <= superframes + 32'd1;
    end
  end

  // scramblers and the SOSF pattern
  logic forward;
  logic [1:0] reference_rotation;
  logic [1:0] payload_rotation;

  assign forward = in_valid & forwarding;

  scrambler u_reference (
    .clk(clk),
    .scan_en(scan_en),
    .seed(ref_seed),
    .restart(forward & at_sof),
    .advance(forward & (in_sosf | in_pilot)),
    .rotation(reference_rotation)
  );

  scrambler u_payload (
    .clk(clk),
    .scan_en(scan_en),
    .seed(payload_seed),
    .restart(forward & at_sof),
    .advance(forward & ~in_sosf & ~in_pilot),
    .rotation(payload_rotation)
  );

  logic [1:0] sosf_quadrant;

  assign sosf_quadrant = {sosf_negative(sosf_index, header_count[8:0]), 1'b0};

  // slot of the next broadcast field
  logic [3:0] slot;
  logic broadcast;
  logic field_end;

  assign broadcast = forward & in_window;
  assign field_end = broadcast & at_last_chip;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 4'd0;
    end else if (field_end) begin
      slot <= slot + 4'd1;
    end
  end

  // tag register
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_forward <= 1'b0;
      tag_pilot_valid <= 1'b0;
      tag_first_pilot <= 1'b0;
      tag_field_end <= 1'b0;
    end else begin
      tag_forward <= forward;
      tag_pilot_valid <= broadcast;
      tag_first_pilot <= forward & at_first_pilot;
      tag_field_end <= field_end;
    end
  end

  logic tag_clk;

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(forward),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_sof <= at_sof;
    if (in_sosf) begin
      tag_kind <= KIND_SOSF;
      tag_rot <= sosf_quadrant + reference_rotation;
    end else if (in_header) begin
      tag_kind <= KIND_HEADER;
      tag_rot <= payload_rotation;
    end else if (in_pilot) begin
      tag_kind <= KIND_PILOT;
      tag_rot <= reference_rotation;
    end else begin
      tag_kind <= KIND_DATA;
      tag_rot <= payload_rotation;
    end
    tag_chip <= chip_count[6:0];
    tag_pilot_rot <= in_pilot ? reference_rotation : 2'd0;
    tag_first <= (period_count == 10'd0);
    tag_slot <= slot;
    tag_last_period <= (period_count == frame_end);
  end

endmodule

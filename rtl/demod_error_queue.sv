module demod_error_queue (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               flow,
  input  logic               arrival,
  input  logic [1:0][15:0]   product,
  input  logic               product_valid,
  input  logic               product_data,
  input  logic [1:0]         product_turns,
  output logic signed [15:0] error,
  output logic               error_valid,
  output logic [1:0]         turns
);

  // At most eight symbols lie between the derotator input and the update that takes their error, and
  // one of them is in the head, so seven entries cannot overflow.
  localparam int DEPTH = 7;
  localparam logic [2:0] LAST = 3'(DEPTH - 1);

  typedef struct packed {
    logic [1:0]       turns;
    logic             data;
    logic [1:0][15:0] pair;
  } entry_t;

  // the first eight arrivals after reset take no error
  logic [3:0] arrivals;
  logic       primed;

  assign primed = arrivals[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      arrivals <= '0;
    end else if (arrival & ~primed) begin
      arrivals <= arrivals + 4'd1;
    end
  end

  // the head holds the oldest error not yet taken, and later ones wait in the queue
  logic   consume;
  logic   incoming;
  logic   queued;
  logic   load_head;
  logic   from_queue;
  logic   push;
  logic   head_valid;
  entry_t arriving;
  entry_t oldest;
  entry_t head;
  logic   head_clk;

  assign consume = arrival & primed;
  assign incoming = flow & product_valid;
  assign load_head = (~head_valid | consume) & (queued | incoming);
  assign from_queue = load_head & queued;
  assign push = incoming & (queued | ~load_head);

  assign arriving.turns = product_turns;
  assign arriving.data = product_data;
  assign arriving.pair = product;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  // The mux is placed after the product tree, which has no carry chain, so that the adder and shifts
  // behind the head keep their depth. With an unbroken stream the queue stays empty.
  always_ff @(posedge head_clk) begin
    head <= queued ? oldest : arriving;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= 1'b1;
    end else if (consume) begin
      head_valid <= 1'b0;
    end
  end

  assign error = head.pair[0] + head.pair[1];
  assign error_valid = head.data & primed;
  assign turns = primed ? head.turns : 2'd0;

  // queue
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] count;
  entry_t     stored [DEPTH];

  assign queued = count != 3'd0;

  always_comb begin
    oldest = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == 3'(e)) begin
        oldest = stored[e];
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_pointer == 3'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arriving;
    end

    assign stored[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
      end
      if (from_queue) begin
        read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + 3'(push) - 3'(from_queue);
    end
  end

endmodule

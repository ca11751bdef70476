module demod_symbol_buffer (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               u_strobe,
  input  logic signed [11:0] u_i,
  input  logic signed [11:0] u_q,
  input  logic               u_valid,
  input  logic               u_sof,
  input  logic               u_data,
  input  logic [2:0]         u_modulation,
  input  logic [3:0]         u_llr_shift,
  input  logic               credit_available,
  output logic               take,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q,
  output logic               out_first,
  output logic [2:0]         out_modulation,
  output logic [3:0]         out_llr_shift,
  output logic               stat_overflow
);

  localparam int MACROS = 4;
  localparam int DEPTH = 8;
  localparam logic [11:0] CAPACITY = 12'd2048;

  typedef struct packed {
    logic [3:0]  llr_shift;
    logic [2:0]  modulation;
    logic        first;
    logic [11:0] q;
    logic [11:0] i;
  } entry_t;

  // writer
  logic        discarding;
  logic        first_pending;
  logic [11:0] occupancy;
  logic [11:0] write_pointer;
  logic        marker_event;
  logic        data_event;
  logic        full;
  logic        store;
  logic        discard;
  entry_t      arriving;
  entry_t      held;

  assign marker_event = u_strobe & u_valid & u_sof;
  assign data_event = u_strobe & u_valid & u_data;
  assign full = occupancy == CAPACITY;
  assign discard = data_event & (discarding | full);
  assign store = data_event & ~discarding & ~full;

  assign arriving.i = u_i;
  assign arriving.q = u_q;
  assign arriving.first = first_pending;
  assign arriving.modulation = u_modulation;
  assign arriving.llr_shift = u_llr_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      discarding <= 1'b0;
      first_pending <= 1'b0;
      write_pointer <= '0;
      occupancy <= '0;
      stat_overflow <= 1'b0;
    end else begin
      if (discard) begin
        discarding <= 1'b1;
      end else if (marker_event & ~full) begin
        discarding <= 1'b0;
      end
      if (marker_event) begin
        first_pending <= 1'b1;
      end else if (store) begin
        first_pending <= 1'b0;
      end
      if (store) begin
        write_pointer <= write_pointer + 12'd1;
      end
      occupancy <= occupancy + 12'(store) - 12'(take);
      stat_overflow <= discard;
    end
  end

  // writes go in pairs, and the first entry of a word waits in the hold register for its partner
  logic        hold_clk;
  logic        request_clk;
  logic        write_request;
  logic [9:0]  request_word;
  logic [63:0] request_data;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(store & ~write_pointer[0]),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  clock_gate u_request_gate (
    .clk(clk),
    .enable(store & write_pointer[0]),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge hold_clk) begin
    held <= arriving;
  end

  always_ff @(posedge request_clk) begin
    request_word <= write_pointer[10:1];
    request_data <= {arriving, held};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_request <= 1'b0;
    end else begin
      write_request <= store & write_pointer[0];
    end
  end

  // reader
  // a write always wins its macro, and a read that meets it tries again in the next cycle
  logic [11:0] read_pointer;
  logic [11:0] committed_pointer;
  logic [11:0] readable_raw;
  logic [11:0] readable;
  logic [1:0]  read_macro;
  logic [1:0]  read_entries;
  logic [3:0]  fifo_count;
  logic [2:0]  in_flight;
  logic        read_request;
  logic        bypass;

  typedef struct packed {
    logic       valid;
    logic [1:0] macro;
    logic       odd;
    logic [1:0] entries;
  } read_t;

  read_t read_port;
  read_t read_wait;

  // after a bypass the reader stands one entry past the macros until the pair is written
  assign readable_raw = committed_pointer - read_pointer;
  assign readable = (readable_raw == 12'hFFF) ? 12'd0 : readable_raw;
  assign read_macro = read_pointer[2:1];
  assign read_entries = (~read_pointer[0] & (readable > 12'd1)) ? 2'd2 : 2'd1;
  assign in_flight = (read_port.valid ? 3'(read_port.entries) : 3'd0) + (read_wait.valid ? 3'(read_wait.entries) : 3'd0);
  assign read_request = (readable != 12'd0)
                      & ~(write_request & (request_word[1:0] == read_macro))
                      & ({1'b0, fifo_count} + 5'(in_flight) + 5'(read_entries) <= 5'(DEPTH));

  // a lone first entry is read from the hold register once every earlier entry has landed
  assign bypass = (readable == 12'd0)
                & write_pointer[0]
                & (write_pointer == read_pointer + 12'd1)
                & (in_flight == 3'd0)
                & (fifo_count != 4'(DEPTH));

  // macro ports straight from registers
  logic [MACROS-1:0]      port_enable;
  logic [MACROS-1:0]      port_write;
  logic [MACROS-1:0][7:0] port_address;
  logic [63:0]            port_data;
  logic                   port_data_clk;

  clock_gate u_port_data_gate (
    .clk(clk),
    .enable(write_request),
    .test_enable(scan_en),
    .gated_clk(port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    port_data <= request_data;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (write_request & (request_word[1:0] == 2'(m))) begin
        port_address[m] <= request_word[9:2];
      end else begin
        port_address[m] <= read_pointer[10:3];
      end
    end
    if (reset) begin
      port_enable <= '0;
      port_write <= '0;
      read_port <= '0;
      read_wait <= '0;
      read_pointer <= '0;
      committed_pointer <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        port_write[m] <= write_request & (request_word[1:0] == 2'(m));
        port_enable[m] <= (write_request & (request_word[1:0] == 2'(m))) | (read_request & (read_macro == 2'(m)));
      end
      read_port.valid <= read_request;
      read_port.macro <= read_macro;
      read_port.odd <= read_pointer[0];
      read_port.entries <= read_entries;
      read_wait <= read_port;
      if (read_request) begin
        read_pointer <= read_pointer + 12'(read_entries);
      end else if (bypass) begin
        read_pointer <= read_pointer + 12'd1;
      end
      if (write_request) begin
        committed_pointer <= committed_pointer + 12'd2;
      end
    end
  end

  logic [MACROS-1:0][63:0] macro_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_256x64 u_ram (
      .clk(clk),
      .enable(port_enable[m]),
      .write(port_write[m]),
      .addr(port_address[m]),
      .wdata(port_data),
      .rdata(macro_data[m])
    );
  end

  // prefetch fifo of entries
  entry_t      fifo [DEPTH];
  logic [2:0]  fifo_head;
  logic [2:0]  fifo_tail;
  logic [63:0] returned;
  entry_t      push_first;
  entry_t      push_second;
  logic [1:0]  push_count;

  assign returned = macro_data[read_wait.macro];
  assign push_first = bypass ? held : (read_wait.odd ? returned[63:32] : returned[31:0]);
  assign push_second = returned[63:32];
  assign push_count = read_wait.valid ? read_wait.entries : 2'(bypass);
  assign take = (fifo_count != 4'd0) & credit_available & ~reset;

  for (genvar e = 0; e < DEPTH; e++) begin : g_fifo
    logic   write_first;
    logic   write_second;
    logic   entry_clk;
    entry_t stored;

    assign write_first = (push_count != 2'd0) & (fifo_tail == 3'(e));
    assign write_second = (push_count == 2'd2) & (fifo_tail + 3'd1 == 3'(e));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_first | write_second),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_first ? push_first : push_second;
    end

    assign fifo[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      fifo_tail <= fifo_tail + 3'(push_count);
      if (take) begin
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push_count) - 4'(take);
    end
  end

  entry_t head;

  assign head = fifo[fifo_head];
  assign out_i = head.i;
  assign out_q = head.q;
  assign out_first = head.first;
  assign out_modulation = head.modulation;
  assign out_llr_shift = head.llr_shift;

endmodule

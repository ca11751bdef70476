module estimate_report
  import flatfish_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_reset,
  input  logic                    scan_en,

  input  logic                    tag_field_end,
  input  logic                    tag_last_period,
  input  logic                    tag_first_pilot,
  input  logic [15:0]             superframe_count,
  input  logic                    report_en,

  output logic                    est_valid,
  output logic [63:0]             est_data,
  output logic                    est_last,
  input  logic                    est_ready,

  output logic [SLICES-1:0]       est_rd_en,
  output logic [SLICES-1:0]       est_rd_hist,
  output logic [SLICES-1:0][10:0] est_rd_addr,
  input  logic [SLICES-1:0]       est_rd_valid,
  input  logic [SLICES-1:0][63:0] est_rd_data,
  input  logic [SLICES-1:0]       est_spare,
  input  logic [SLICES-1:0]       stat_dump_done,

  input  logic                    hist_request,
  input  logic [1:0]              hist_slice,
  input  logic [10:0]             hist_addr,
  output logic                    hist_issue,
  output logic                    hist_return,
  output logic [63:0]             hist_data,

  output logic                    report_cut,
  output logic                    report_skipped,
  output logic [3:0]              newest_slot
);

  localparam int FIFO_DEPTH = 16;
  localparam logic [15:0] HEADER_MARK = 16'hF1A7;
  localparam logic [15:0] TRAILER_MARK = 16'hF1A8;

  // slice returns, registered at the slice pins
  logic [SLICES-1:0]       return_valid;
  logic [SLICES-1:0][63:0] return_data;
  logic [SLICES-1:0]       spare;
  logic [SLICES-1:0]       dump_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
      dump_done <= '0;
    end else begin
      return_valid <= est_rd_valid;
      dump_done <= stat_dump_done;
    end
    spare <= est_spare;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_return
    logic [63:0] data;
    logic data_clk;

    clock_gate u_return_gate (
      .clk(clk),
      .enable(est_rd_valid[s]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= est_rd_data[s];
    end

    assign return_data[s] = data;
  end

  // only one slice answers at a time
  logic        any_return;
  logic [63:0] merged_data;

  always_comb begin
    merged_data = 64'd0;
    for (int s = 0; s < SLICES; s++) begin
      merged_data = merged_data | (return_valid[s] ? return_data[s] : 64'd0);
    end
  end

  assign any_return = |return_valid;

  // newest history slot that every slice has written
  logic [SLICES-1:0] written;
  logic all_written;
  logic [3:0] done_slot;

  assign all_written = &(written | dump_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      done_slot <= 4'd0;
      newest_slot <= 4'd0;
    end else if (all_written) begin
      written <= '0;
      done_slot <= done_slot + 4'd1;
      newest_slot <= done_slot;
    end else begin
      written <= written | dump_done;
    end
  end

  // superframe of the field now being dumped
  logic        field_last;
  logic        field_report;
  logic [15:0] field_count;
  logic field_clk;

  clock_gate u_field_gate (
    .clk(clk),
    .enable(tag_field_end),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_last <= tag_last_period;
    field_report <= report_en;
    field_count <= superframe_count;
  end

  // report control
  logic        due;
  logic        active;
  logic        reading;
  logic        cut;
  logic        trailer_pushed;
  logic        hist_busy;
  logic [1:0]  read_slice;
  logic [6:0]  read_word;
  logic [9:0]  words_read;
  logic [4:0]  in_flight;
  logic [15:0] report_count;
  logic [4:0]  committed;
  logic        sum_issue;
  logic        sum_return;
  logic        last_read;
  logic        push_header;
  logic        push_trailer;
  logic        taken;
  logic        trailer_taken;
  logic        est_word_valid;

  assign due = dump_done[0] & field_last & field_report;
  assign report_skipped = due & active;
  assign push_header = due & ~active;
  assign report_cut = reading & tag_first_pilot;

  // reads wait for room for every word in flight, and for one slice to drain before the next
  assign sum_issue = reading & ~tag_first_pilot & ~hist_busy & (committed != 5'(FIFO_DEPTH))
                   & ((read_word != 7'd0) | (in_flight == 5'd0));
  assign last_read = (read_slice == 2'(SLICES - 1)) & (read_word == 7'(FIELD_WORDS - 1));
  assign sum_return = any_return & ~hist_busy;
  assign push_trailer = active & ~reading & ~trailer_pushed & (in_flight == 5'd0) & (committed != 5'(FIFO_DEPTH));

  assign hist_issue = hist_request & ~active & ~hist_busy & (in_flight == 5'd0);
  assign hist_return = any_return & hist_busy;
  assign hist_data = merged_data;

  assign taken = est_valid & est_ready;
  assign trailer_taken = taken & est_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      reading <= 1'b0;
      cut <= 1'b0;
      trailer_pushed <= 1'b0;
      hist_busy <= 1'b0;
      read_slice <= 2'd0;
      read_word <= 7'd0;
      words_read <= 10'd0;
      in_flight <= 5'd0;
    end else begin
      if (push_header) begin
        active <= 1'b1;
        reading <= 1'b1;
        cut <= 1'b0;
        trailer_pushed <= 1'b0;
        read_slice <= 2'd0;
        read_word <= 7'd0;
        words_read <= 10'd0;
      end else begin
        if (trailer_taken) begin
          active <= 1'b0;
        end
        if (report_cut) begin
          reading <= 1'b0;
          cut <= 1'b1;
        end else if (sum_issue) begin
          reading <= ~last_read;
          words_read <= words_read + 10'd1;
          if (read_word == 7'(FIELD_WORDS - 1)) begin
            read_word <= 7'd0;
            read_slice <= read_slice + 2'd1;
          end else begin
            read_word <= read_word + 7'd1;
          end
        end
        if (push_trailer) begin
          trailer_pushed <= 1'b1;
        end
      end
      in_flight <= in_flight + 5'(sum_issue) - 5'(sum_return);
      if (hist_issue) begin
        hist_busy <= 1'b1;
      end else if (hist_return) begin
        hist_busy <= 1'b0;
      end
    end
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(push_header),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    report_count <= field_count;
  end

  // read requests, one register per slice at its pins
  logic       issue;
  logic [1:0] issue_slice;
  logic       issue_hist;
  logic [10:0] issue_addr;

  assign issue = sum_issue | hist_issue;
  assign issue_slice = hist_issue ? hist_slice : read_slice;
  assign issue_hist = hist_issue;
  assign issue_addr = hist_issue ? hist_addr : {4'd0, read_word};

  for (genvar s = 0; s < SLICES; s++) begin : g_request
    logic request;
    logic request_en;
    logic request_hist;
    logic [10:0] request_addr;
    logic request_clk;

    assign request = issue & (issue_slice == 2'(s));

    always_ff @(posedge clk) begin
      if (reset) begin
        request_en <= 1'b0;
      end else begin
        request_en <= request;
      end
    end

    clock_gate u_request_gate (
      .clk(clk),
      .enable(request),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_hist <= issue_hist;
      request_addr <= issue_addr;
    end

    assign est_rd_en[s] = request_en;
    assign est_rd_hist[s] = request_hist;
    assign est_rd_addr[s] = request_addr;
  end

  // output FIFO, written from an input register so that the return select does not drive every entry
  logic [64:0] fifo [FIFO_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  stored_count;
  logic        push;
  logic        pop;
  logic [64:0] push_word;
  logic        staged;
  logic [64:0] staged_word;
  logic        popped;
  logic        stored_any;
  logic        stage_clk;

  assign push = push_header | sum_return | push_trailer;
  assign pop = stored_any & (~est_word_valid | taken);

  // returns never meet a header or a trailer, so their select comes first
  always_comb begin
    if (sum_return) begin
      push_word = {1'b0, merged_data};
    end else if (push_header) begin
      push_word = {1'b0, HEADER_MARK, field_count, 16'(SLICES * FIELD_WORDS), 16'd0};
    end else begin
      push_word = {1'b1, TRAILER_MARK, report_count, 6'd0, words_read, 7'd0, cut, 4'd0, spare};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
    end else begin
      staged <= push;
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_word <= push_word;
  end

  for (genvar n = 0; n < FIFO_DEPTH; n++) begin : g_fifo
    logic [64:0] entry;
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(staged & (write_pointer == 4'(n))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= staged_word;
    end

    assign fifo[n] = entry;
  end

  // The counts take a pop one cycle late, so that est_ready reaches only the read pointer and the output
  // register. committed also holds the staged word and every read in flight, and is read only for room,
  // where a late pop is safe.
  assign stored_any = (stored_count != 5'd0) & ((stored_count != 5'd1) | ~popped);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      committed <= 5'd0;
      stored_count <= 5'd0;
      popped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(staged);
      read_pointer <= read_pointer + 4'(pop);
      committed <= committed + 5'(sum_issue) + 5'(push_header) + 5'(push_trailer) - 5'(popped);
      stored_count <= stored_count + 5'(staged) - 5'(popped);
      popped <= pop;
    end
  end

  // estimate link output register
  logic output_clk;

  assign est_valid = est_word_valid & ~port_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      est_word_valid <= 1'b0;
    end else if (pop) begin
      est_word_valid <= 1'b1;
    end else if (taken) begin
      est_word_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(pop | reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    est_data <= fifo[read_pointer][63:0];
    if (reset) begin
      est_last <= 1'b0;
    end else begin
      est_last <= fifo[read_pointer][64];
    end
  end

endmodule

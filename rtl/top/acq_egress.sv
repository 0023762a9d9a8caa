// Egress link.
// After reset a status word goes first. The egress then holds one register
// read reply and one result packet, never interleaves packets, and sends a
// waiting reply first at each packet boundary. A result that arrives while
// the previous one has not been fully taken is dropped and counted.
module acq_egress
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [1:0]  out_type,
  output logic [15:0] out_data,

  input  logic        reply_valid,
  input  logic [31:0] reply_data,
  output logic        reply_waiting,

  input  logic        result_valid,
  input  logic [15:0] result_word [8],
  output logic        count_result_drop
);

  typedef enum logic [1:0] {
    SEND_NONE,
    SEND_READ,
    SEND_RESULT
  } send_t;

  send_t       sending;
  logic        status_pending;
  logic        read_pending;
  logic        read_busy;
  logic        result_pending;
  logic        result_busy;
  logic        holds_read_end;
  logic        holds_result_end;
  logic [2:0]  word_index;

  logic [31:0] read_data;
  logic [15:0] packet [8];

  logic        offered;
  logic        offered_next;
  logic        advance;
  logic        taken;
  logic        accept_result;

  assign taken = offered && out_ready;
  assign advance = !offered || out_ready;
  assign offered_next = advance ? (status_pending || (sending != SEND_NONE) || read_pending || result_pending) : offered;
  assign accept_result = result_valid && !result_busy;
  assign count_result_drop = result_valid && result_busy;
  assign reply_waiting = read_busy;

  // entries
  logic read_clk;
  logic packet_clk;

  acq_clock_gate u_read_gate (
    .clk(clk),
    .enable(reply_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  acq_clock_gate u_packet_gate (
    .clk(clk),
    .enable(accept_result),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= reply_data;
  end

  always_ff @(posedge packet_clk) begin
    packet <= result_word;
  end

  // word sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= SEND_NONE;
      status_pending <= 1'b1;
      read_pending <= 1'b0;
      read_busy <= 1'b0;
      result_pending <= 1'b0;
      result_busy <= 1'b0;
      holds_read_end <= 1'b0;
      holds_result_end <= 1'b0;
      word_index <= 3'd0;
      offered <= 1'b0;
      out_type <= OUT_STATUS;
      out_data <= 16'd0;
    end else begin
      // an entry is free once its last word has been taken
      if (taken && holds_read_end) begin
        read_busy <= 1'b0;
      end
      if (taken && holds_result_end) begin
        result_busy <= 1'b0;
      end

      if (reply_valid) begin
        read_pending <= 1'b1;
        read_busy <= 1'b1;
      end
      if (accept_result) begin
        result_pending <= 1'b1;
        result_busy <= 1'b1;
      end

      // the output register holds its word until it is taken
      offered <= offered_next;
      if (advance) begin
        holds_read_end <= 1'b0;
        holds_result_end <= 1'b0;
        if (status_pending) begin
          status_pending <= 1'b0;
          out_type <= OUT_STATUS;
          out_data <= STATUS_WORD;
        end else if (sending == SEND_READ) begin
          sending <= SEND_NONE;
          holds_read_end <= 1'b1;
          out_type <= OUT_END;
          out_data <= read_data[31:16];
        end else if (sending == SEND_RESULT) begin
          word_index <= word_index + 3'd1;
          out_data <= packet[word_index];
          if (word_index == 3'd7) begin
            sending <= SEND_NONE;
            holds_result_end <= 1'b1;
            out_type <= OUT_END;
          end else begin
            out_type <= OUT_RESULT;
          end
        end else if (read_pending) begin
          sending <= SEND_READ;
          read_pending <= 1'b0;
          out_type <= OUT_READ;
          out_data <= read_data[15:0];
        end else if (result_pending) begin
          sending <= SEND_RESULT;
          result_pending <= 1'b0;
          word_index <= 3'd1;
          out_type <= OUT_RESULT;
          out_data <= packet[0];
        end
      end
    end
  end

  // out_valid is offered on the port reset, which clears it as soon as
  // rst_n falls
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= offered_next;
    end
  end

  // output words stay put until taken
  property stable_until_taken;
    @(posedge clk) disable iff (!port_rst_n)
      out_valid && !out_ready |=> out_valid && $stable(out_type) && $stable(out_data);
  endproperty

  assert_stable_until_taken: assert property (stable_until_taken)
    else $error("egress word changed before it was taken");

endmodule

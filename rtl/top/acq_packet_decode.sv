// Configuration packet decoder.
// Header words open a register read or write, and a write takes its two data
// words low half first. Words that cannot be placed are counted, and data
// words are then dropped until the next header. A read that finds the
// previous reply still waiting is held and issued once that reply has been
// taken; a read that finds a reply waiting and a read held is dropped and
// counted.
module acq_packet_decode
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [1:0]  word_type,
  input  logic [15:0] word_data,

  input  logic        read_busy,

  output logic        sample_valid,
  output logic        marker_valid,
  output logic [15:0] sample_data,

  output logic        reg_write,
  output logic        reg_read,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,

  output logic [1:0]  bad_words,
  output logic        read_drop
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_LOW,
    WAIT_HIGH
  } expect_t;

  expect_t     expect_state;
  expect_t     expect_next;
  logic [9:0]  write_addr;
  logic [15:0] low_half;

  logic        is_header;
  logic        is_data;
  logic        header_read;
  logic [9:0]  header_addr;
  logic        header_reserved;
  logic        addr_in_map;
  logic        addr_read_only;
  logic        busy;

  logic        issue_read;
  logic        issue_write;
  logic        drop_read;
  logic [1:0]  bad_next;

  logic        held_valid;
  logic [9:0]  held_addr;
  logic        write_done;
  logic        issue_held;
  logic        hold_read;
  logic [9:0]  read_addr;

  assign is_header = word_valid && (word_type == IN_HEADER);
  assign is_data = word_valid && (word_type == IN_DATA);
  assign header_read = word_data[15];
  assign header_reserved = |word_data[14:10];
  assign header_addr = word_data[9:0];

  // address map
  always_comb begin
    addr_in_map = 1'b0;
    if (header_addr <= REG_SAMPLE_COUNT) begin
      addr_in_map = 1'b1;
    end
    if (header_addr[9:3] == 7'h02 || header_addr == 10'h018) begin
      addr_in_map = 1'b1;
    end
    if (header_addr[9:5] == 5'h01) begin
      addr_in_map = 1'b1;
    end
    if (header_addr[9:8] == 2'd1 || header_addr[9:8] == 2'd2) begin
      addr_in_map = 1'b1;
    end
  end

  assign addr_read_only = (header_addr == REG_ID)
                       || (header_addr == REG_STATUS)
                       || (header_addr == REG_SAMPLE_COUNT)
                       || (header_addr[9:5] == 5'h01);

  // a reply still on its way also counts as waiting
  assign busy = read_busy || reg_read;

  // A held read goes once the reply ahead has been taken, a cycle later when a
  // write needs the address register in that cycle.
  assign write_done = is_data && (expect_state == WAIT_HIGH);
  assign issue_held = held_valid && !busy && !write_done;

  // packet framing
  always_comb begin
    expect_next = expect_state;
    issue_read = issue_held;
    issue_write = 1'b0;
    drop_read = 1'b0;
    hold_read = 1'b0;
    bad_next = 2'd0;

    if (is_header) begin
      expect_next = WAIT_HEADER;
      if (expect_state != WAIT_HEADER) begin
        bad_next = bad_next + 2'd1;
      end
      if (header_reserved || !addr_in_map) begin
        bad_next = bad_next + 2'd1;
      end else if (header_read) begin
        if (!busy && !held_valid) begin
          issue_read = 1'b1;
        end else if (!held_valid || issue_held) begin
          hold_read = 1'b1;
        end else begin
          drop_read = 1'b1;
        end
      end else if (addr_read_only) begin
        bad_next = bad_next + 2'd1;
      end else begin
        expect_next = WAIT_LOW;
      end
    end

    if (is_data) begin
      case (expect_state)
        WAIT_LOW: begin
          expect_next = WAIT_HIGH;
        end
        WAIT_HIGH: begin
          expect_next = WAIT_HEADER;
          issue_write = 1'b1;
        end
        default: begin
          bad_next = 2'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_state <= WAIT_HEADER;
      sample_valid <= 1'b0;
      marker_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      bad_words <= 2'd0;
      read_drop <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      expect_state <= expect_next;
      sample_valid <= word_valid && (word_type == IN_SAMPLE);
      marker_valid <= word_valid && (word_type == IN_MARKER);
      reg_write <= issue_write;
      reg_read <= issue_read;
      bad_words <= bad_next;
      read_drop <= drop_read;
      held_valid <= hold_read || (held_valid && !issue_held);
    end
  end

  // packet fields
  logic write_addr_enable;
  logic low_half_enable;
  logic write_addr_clk;
  logic low_half_clk;

  assign write_addr_enable = is_header && (expect_next == WAIT_LOW);
  assign low_half_enable = is_data && (expect_state == WAIT_LOW);

  acq_clock_gate u_write_addr_gate (
    .clk(clk),
    .enable(write_addr_enable),
    .test_enable(scan_en),
    .gated_clk(write_addr_clk)
  );

  acq_clock_gate u_low_half_gate (
    .clk(clk),
    .enable(low_half_enable),
    .test_enable(scan_en),
    .gated_clk(low_half_clk)
  );

  always_ff @(posedge write_addr_clk) begin
    write_addr <= header_addr;
  end

  always_ff @(posedge low_half_clk) begin
    low_half <= word_data;
  end

  // held read
  always_ff @(posedge clk) begin
    if (hold_read) begin
      held_addr <= header_addr;
    end
  end

  assign read_addr = issue_held ? held_addr : header_addr;

  // decoded word
  always_ff @(posedge clk) begin
    sample_data <= word_data;
    reg_wdata <= {word_data, low_half};
    if (issue_read) begin
      reg_addr <= read_addr;
    end else begin
      reg_addr <= write_addr;
    end
  end

endmodule

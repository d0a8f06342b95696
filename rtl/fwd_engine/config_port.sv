module config_port
  import bier_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_q,
  input  logic                                scan_en,

  input  logic                                in_valid_q,
  input  logic                                in_cfg_q,
  input  logic [BEAT_W-1:0]                   in_data_q,

  output logic                                cfg_access,
  output logic                                cfg_write,
  output logic [BANK_W-1:0]                   cfg_bank,
  output logic [TABLE_ADDR_W-1:0]             cfg_address,
  output logic [BITSTRING_W-1:0]              cfg_mask,
  output logic [STORED_W-1:0]                 cfg_word,
  output logic                                cfg_hold,
  input  logic                                cfg_wait,

  input  logic [BANKS-1:0][BITSTRING_W-1:0]   return_mask_q,
  input  logic [BANKS-1:0][STORED_W-1:0]      return_word_q,

  input  logic [STATUS_COUNTER_W-1:0]         parity_count_q,
  input  logic [STATUS_COUNTER_W-1:0]         invalid_count_q,
  input  logic [STATUS_COUNTER_W-1:0]         no_own_count_q,
  input  logic [STATUS_COUNTER_W-1:0]         done_count_q,
  input  logic [STATUS_COUNTER_W-1:0]         queued_count_q,
  input  logic [CONTEXTS-1:0]                 busy_q,

  output logic                                readback_valid_q,
  output logic [LANE_W-1:0]                   readback_beat_q,
  input  logic                                readback_taken,
  output logic                                cfg_done_q
);

  localparam int ENGINE_W = $clog2(ENGINES);
  localparam int TOP_STATUS_W = STATUS_FREE_LSB + $clog2(CONTEXTS + 1);

  function automatic logic [WORD_W-1:0] tag_word(input logic [ENGINE_W-1:0] number, input logic [ENTRY_W-1:0] address);
    tag_word = (WORD_W'(number) << TAG_ENGINE_LSB) | (WORD_W'(address) << TAG_ADDR_LSB);
  endfunction

  logic                          cfg_valid;
  logic [1:0]                    op;
  logic [ENTRY_W-1:0]            entry_address;
  logic [ENGINE_W-1:0]           engine;
  logic                          read_status;
  logic                          access_q;
  logic                          write_q;
  logic                          read_q;
  logic [BANK_W-1:0]             bank_q;
  logic [TABLE_ADDR_W-1:0]       address_q;
  logic                          read_sent_q;
  logic                          read_returned_q;
  logic [BANK_W-1:0]             read_bank_sent_q;
  logic [BANK_W-1:0]             read_bank_returned_q;
  logic [WORD_W-1:0]             tag_q;
  logic [BITSTRING_W-1:0]        status_data;
  logic [BITSTRING_W-1:0]        entry_mask;
  logic [STORED_W-1:0]           entry_word;
  logic                          readback_load;
  logic [LANE_W-1:0]             readback_beat;
  logic                          readback_clk;

  // operation decode, in the capture cycle
  assign cfg_valid = in_valid_q && in_cfg_q;
  assign op = in_data_q[CFG_OP_LSB +: 2];
  assign entry_address = in_data_q[CFG_ADDR_LSB +: ENTRY_W];
  assign engine = in_data_q[CFG_ENGINE_LSB +: ENGINE_W];
  assign read_status = cfg_valid && op == OP_STATUS;
  assign cfg_hold = cfg_valid || cfg_wait;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      access_q <= (cfg_valid && op != OP_STATUS) || cfg_wait;
      write_q <= (cfg_valid && (op == OP_WRITE || op == OP_INJECT)) || (write_q && cfg_wait);
      read_q <= (cfg_valid && op == OP_READ) || (read_q && cfg_wait);
    end
  end

  always_ff @(posedge clk) begin
    bank_q <= entry_address[BANK_W-1:0];
    address_q <= {entry_address[ENTRY_W-1:POSITION_W], entry_address[POSITION_W-1:BANK_W]};
    if (cfg_valid) begin
      tag_q <= tag_word(engine, entry_address);
    end
  end

  // table access one cycle later, or two when the grant makes it wait, while the capture register
  // holds the beat
  assign cfg_access = access_q;
  assign cfg_write = write_q;
  assign cfg_bank = bank_q;
  assign cfg_address = address_q;
  assign cfg_mask = in_data_q[BITSTRING_W-1:0];
  assign cfg_word = {in_data_q[CFG_PARITY_LSB +: PARITY_W], in_data_q[CFG_VALID_BIT], in_data_q[CFG_NEIGHBOR_LSB +: NEIGHBOR_W]};

  // entry read in flight
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_sent_q <= 1'b0;
      read_returned_q <= 1'b0;
    end else begin
      read_sent_q <= read_q && !cfg_wait;
      read_returned_q <= read_sent_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_sent_q <= bank_q;
    read_bank_returned_q <= read_bank_sent_q;
  end

  // readback beats
  always_comb begin
    status_data = '0;
    status_data[TOP_STATUS_W-1:0] = in_data_q[TOP_STATUS_W-1:0];
    status_data[STATUS_PARITY_LSB +: STATUS_COUNTER_W] = parity_count_q;
    status_data[STATUS_INVALID_LSB +: STATUS_COUNTER_W] = invalid_count_q;
    status_data[STATUS_NO_OWN_LSB +: STATUS_COUNTER_W] = no_own_count_q;
    status_data[STATUS_DONE_LSB +: STATUS_COUNTER_W] = done_count_q;
    status_data[STATUS_QUEUED_LSB +: STATUS_COUNTER_W] = queued_count_q;
    status_data[STATUS_BUSY_LSB +: CONTEXTS] = busy_q;
    status_data[STATUS_SET_TAGS_LSB +: SETS * SET_TAG_W] = in_data_q[SET_TAGS_DATA_LSB +: SETS * SET_TAG_W];
  end

  always_comb begin
    entry_mask = '0;
    entry_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      entry_mask |= {BITSTRING_W{read_bank_returned_q == BANK_W'(b)}} & return_mask_q[b];
      entry_word |= {STORED_W{read_bank_returned_q == BANK_W'(b)}} & return_word_q[b];
    end
  end

  assign readback_load = read_status || read_returned_q;

  always_comb begin
    if (read_returned_q) begin
      readback_beat = {KIND_TABLE, tag_q | WORD_W'(entry_word), entry_mask};
    end else begin
      readback_beat = {KIND_STATUS, tag_word(engine, entry_address), status_data};
    end
  end

  clock_gate u_readback_gate (
    .clk        (clk),
    .enable     (readback_load),
    .test_enable(scan_en),
    .gated_clk  (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_beat_q <= readback_beat;
  end

  // acknowledge writes once stored, reads once their readback is queued
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      readback_valid_q <= 1'b0;
      cfg_done_q <= 1'b0;
    end else begin
      readback_valid_q <= readback_load || (readback_valid_q && !readback_taken);
      cfg_done_q <= (write_q && !cfg_wait) || readback_taken;
    end
  end

  one_operation: assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    cfg_valid |-> !access_q && !readback_valid_q && !read_sent_q && !read_returned_q);

endmodule

// Read-modify-write log of the partition on four 512x64 SRAMs, two banks of a
// low and a high half. Each announced burst takes an entry of a small table,
// and its old record is prefetched as soon as its bank has a free edge. Every
// later write to the same slot is forwarded into the entry, so the adder can
// add the lane figures at E+4 and the record is written back at E+6. Readout
// reads take the edges that writes and prefetches leave free.
module bcr_log
  import bcr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // window bus
  input  logic ann_valid,
  input  logic [SLOT_W-1:0] ann_slot,
  input  logic ann_first,
  input  logic win_end,

  // lane figures
  input  logic [QUAD_LANES*STAT_COUNT_W-1:0] stat_count,
  input  logic [QUAD_LANES*STAT_OFFSET_W-1:0] stat_offset,
  output logic burst_done,
  output logic [SLOT_W-1:0] burst_slot,

  // readout
  input  logic rd_req,
  input  logic rd_half,
  input  logic [SLOT_W-1:0] rd_slot,
  output logic rd_rvalid,
  output logic [SRAM_DATA_W-1:0] rd_rdata
);

  // Four entries are enough because the burst four announcements later
  // starts at E+7 at the earliest. It takes its entry at E+5, the same edge at
  // which the adder frees it, so allocation wins over release below.
  localparam int ENTRIES = 4;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int BANKS = 2;

  typedef logic [ENTRY_W-1:0] entry_t;
  typedef logic [RECORD_W-1:0] record_t;

  // burst table
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_scheduled;
  logic [ENTRIES-1:0] entry_read;
  logic [ENTRIES-1:0] entry_forwarded;
  logic [SLOT_W-1:0] entry_slot [ENTRIES];
  record_t entry_record [ENTRIES];

  entry_t alloc_ptr;
  entry_t head_ptr;
  entry_t window_ptr;

  // burst end pipeline, E+2 to E+4
  logic [4:2] end_valid;
  entry_t end_entry [4:2];
  logic window_close;

  // adder and new record
  entry_t done_entry;
  record_t entry_record_next [ENTRIES];
  record_t held_record;
  logic held_first;
  logic [SLOT_W-1:0] held_slot;
  record_t old_record;
  record_t sum_record;
  logic new_valid;
  logic [SLOT_W-1:0] new_slot;
  record_t new_record;

  // edge scheduling
  logic [BANKS-1:0] write_go;
  logic [BANKS-1:0] prefetch_go;
  entry_t prefetch_entry [BANKS];
  logic readout_valid;
  logic readout_half;
  logic [SLOT_W-1:0] readout_slot;
  logic readout_bank;
  logic readout_go;
  logic pending_valid;
  logic pending_half;
  logic [SLOT_W-1:0] pending_slot;

  // SRAM control, one edge before the access
  logic [BANKS-1:0] sram_enable_lo;
  logic [BANKS-1:0] sram_enable_hi;
  logic [BANKS-1:0] sram_write;
  logic [SRAM_ADDR_W-1:0] sram_addr [BANKS];
  logic [BANKS-1:0] ctrl_prefetch;
  entry_t ctrl_entry [BANKS];
  logic ctrl_readout;
  logic ctrl_half;
  logic ctrl_bank;

  // access edge and read data capture
  logic [BANKS-1:0] read_lo;
  logic [BANKS-1:0] read_hi;
  logic [BANKS-1:0] access_prefetch;
  entry_t access_entry [BANKS];
  logic access_readout;
  logic access_half;
  logic access_bank;
  logic [SRAM_DATA_W-1:0] dout_lo [BANKS];
  logic [SRAM_DATA_W-1:0] dout_hi [BANKS];
  logic [SRAM_DATA_W-1:0] capture_lo [BANKS];
  logic [SRAM_DATA_W-1:0] capture_hi [BANKS];
  logic [BANKS-1:0] capture_prefetch;
  entry_t capture_entry [BANKS];
  logic capture_readout;
  logic capture_half;
  logic capture_bank;

  // burst ends, in window order
  assign window_close = win_end && entry_valid[window_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ptr <= '0;
      end_valid <= '0;
      for (int i = 2; i <= 4; i++) begin
        end_entry[i] <= '0;
      end
    end else begin
      if (window_close) begin
        window_ptr <= window_ptr + 1'b1;
      end
      end_valid <= {end_valid[3:2], window_close};
      end_entry[2] <= window_ptr;
      end_entry[3] <= end_entry[2];
      end_entry[4] <= end_entry[3];
    end
  end

  assign burst_done = end_valid[4];
  assign done_entry = end_entry[4];
  assign burst_slot = held_slot;

  // burst table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_first <= '0;
      entry_scheduled <= '0;
      entry_read <= '0;
      entry_forwarded <= '0;
      alloc_ptr <= '0;
      head_ptr <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_slot[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (prefetch_go[b] && prefetch_entry[b] == entry_t'(e)) begin
            entry_scheduled[e] <= 1'b1;
          end
          if (ctrl_prefetch[b] && ctrl_entry[b] == entry_t'(e)) begin
            entry_read[e] <= 1'b1;
          end
        end
        if (new_valid && entry_valid[e] && entry_read[e] && entry_slot[e] == new_slot) begin
          entry_forwarded[e] <= 1'b1;
        end
      end

      if (burst_done) begin
        entry_valid[done_entry] <= 1'b0;
        head_ptr <= head_ptr + 1'b1;
      end

      if (ann_valid) begin
        entry_valid[alloc_ptr] <= 1'b1;
        entry_first[alloc_ptr] <= ann_first;
        entry_scheduled[alloc_ptr] <= 1'b0;
        entry_read[alloc_ptr] <= 1'b0;
        entry_forwarded[alloc_ptr] <= 1'b0;
        entry_slot[alloc_ptr] <= ann_slot;
        alloc_ptr <= alloc_ptr + 1'b1;
      end
    end
  end

  // old records: SRAM data, then every later write to the slot
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_record_next[e] = entry_record[e];
      if (new_valid && entry_valid[e] && entry_read[e] && entry_slot[e] == new_slot) begin
        entry_record_next[e] = new_record;
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          if (capture_prefetch[b] && capture_entry[b] == entry_t'(e) && !entry_forwarded[e]) begin
            entry_record_next[e] = {capture_hi[b], capture_lo[b]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_record[e] <= entry_record_next[e];
    end
  end

  // The finishing burst's entry is picked a cycle ahead, at E+4, so the adder
  // sees one register and the new-record forward instead of the whole table.
  always_ff @(posedge clk) begin
    if (end_valid[3]) begin
      held_record <= entry_record_next[end_entry[3]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_first <= 1'b0;
      held_slot <= '0;
    end else if (end_valid[3]) begin
      held_first <= entry_first[end_entry[3]];
      held_slot <= entry_slot[end_entry[3]];
    end
  end

  // adder, with the write one edge ahead forwarded
  always_comb begin
    if (held_first) begin
      old_record = '0;
    end else if (new_valid && new_slot == held_slot) begin
      old_record = new_record;
    end else begin
      old_record = held_record;
    end
  end

  always_comb begin
    for (int l = 0; l < QUAD_LANES; l++) begin
      sum_record[l*LANE_FIELD_W +: LOG_COUNT_W] = old_record[l*LANE_FIELD_W +: LOG_COUNT_W]
          + LOG_COUNT_W'(stat_count[l*STAT_COUNT_W +: STAT_COUNT_W]);
      sum_record[l*LANE_FIELD_W+LOG_COUNT_W +: LOG_OFFSET_W] = old_record[l*LANE_FIELD_W+LOG_COUNT_W +: LOG_OFFSET_W]
          + LOG_OFFSET_W'(signed'(stat_offset[l*STAT_OFFSET_W +: STAT_OFFSET_W]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_slot <= '0;
    end else begin
      new_valid <= burst_done;
      if (burst_done) begin
        new_slot <= burst_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_done) begin
      new_record <= sum_record;
    end
  end

  // edge order per bank: write, oldest prefetch, readout
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_go[b] = burst_done && burst_slot[0] == 1'(b);
      prefetch_go[b] = 1'b0;
      prefetch_entry[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (!prefetch_go[b]) begin
          prefetch_entry[b] = head_ptr + entry_t'(i);
          prefetch_go[b] = entry_valid[prefetch_entry[b]] && !entry_first[prefetch_entry[b]]
              && !entry_scheduled[prefetch_entry[b]] && entry_slot[prefetch_entry[b]][0] == 1'(b);
        end
      end
      if (write_go[b]) begin
        prefetch_go[b] = 1'b0;
      end
    end
  end

  assign readout_valid = pending_valid || rd_req;
  assign readout_half = pending_valid ? pending_half : rd_half;
  assign readout_slot = pending_valid ? pending_slot : rd_slot;
  assign readout_bank = readout_slot[0];
  assign readout_go = readout_valid && !write_go[readout_bank] && !prefetch_go[readout_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_half <= 1'b0;
      pending_slot <= '0;
    end else begin
      pending_valid <= readout_valid && !readout_go;
      pending_half <= readout_half;
      pending_slot <= readout_slot;
    end
  end

  // SRAM control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_prefetch <= '0;
      ctrl_readout <= 1'b0;
      ctrl_half <= 1'b0;
      ctrl_bank <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        ctrl_entry[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        ctrl_prefetch[b] <= prefetch_go[b];
        ctrl_entry[b] <= prefetch_entry[b];
      end
      ctrl_readout <= readout_go;
      ctrl_half <= readout_half;
      ctrl_bank <= readout_bank;
    end
  end

  // No asynchronous reset on the macro pins: the macros sample them on their
  // own earlier edge, and a clear landing inside that window could write a
  // record to part of its address. Every request for an access is reset, so
  // the enables fall at the first edge in reset.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      sram_enable_lo[b] <= 1'b0;
      sram_enable_hi[b] <= 1'b0;
      sram_write[b] <= 1'b0;
      if (write_go[b]) begin
        sram_enable_lo[b] <= 1'b1;
        sram_enable_hi[b] <= 1'b1;
        sram_write[b] <= 1'b1;
        sram_addr[b] <= burst_slot[SLOT_W-1:1];
      end else if (prefetch_go[b]) begin
        sram_enable_lo[b] <= 1'b1;
        sram_enable_hi[b] <= 1'b1;
        sram_addr[b] <= entry_slot[prefetch_entry[b]][SLOT_W-1:1];
      end else if (readout_go && readout_bank == 1'(b)) begin
        sram_enable_lo[b] <= !readout_half;
        sram_enable_hi[b] <= readout_half;
        sram_addr[b] <= readout_slot[SLOT_W-1:1];
      end
    end
  end

  // macros
  bcr_log_sram log_lo_even (
    .clk(clk),
    .enable(sram_enable_lo[0]),
    .write(sram_write[0]),
    .addr(sram_addr[0]),
    .wdata(new_record[SRAM_DATA_W-1:0]),
    .rdata(dout_lo[0])
  );

  bcr_log_sram log_lo_odd (
    .clk(clk),
    .enable(sram_enable_lo[1]),
    .write(sram_write[1]),
    .addr(sram_addr[1]),
    .wdata(new_record[SRAM_DATA_W-1:0]),
    .rdata(dout_lo[1])
  );

  bcr_log_sram log_hi_even (
    .clk(clk),
    .enable(sram_enable_hi[0]),
    .write(sram_write[0]),
    .addr(sram_addr[0]),
    .wdata(new_record[RECORD_W-1:SRAM_DATA_W]),
    .rdata(dout_hi[0])
  );

  bcr_log_sram log_hi_odd (
    .clk(clk),
    .enable(sram_enable_hi[1]),
    .write(sram_write[1]),
    .addr(sram_addr[1]),
    .wdata(new_record[RECORD_W-1:SRAM_DATA_W]),
    .rdata(dout_hi[1])
  );

  // read data capture at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lo <= '0;
      read_hi <= '0;
      access_prefetch <= '0;
      capture_prefetch <= '0;
      access_readout <= 1'b0;
      access_half <= 1'b0;
      access_bank <= 1'b0;
      capture_readout <= 1'b0;
      capture_half <= 1'b0;
      capture_bank <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        access_entry[b] <= '0;
        capture_entry[b] <= '0;
      end
    end else begin
      read_lo <= sram_enable_lo & ~sram_write;
      read_hi <= sram_enable_hi & ~sram_write;
      access_prefetch <= ctrl_prefetch;
      capture_prefetch <= access_prefetch;
      access_readout <= ctrl_readout;
      access_half <= ctrl_half;
      access_bank <= ctrl_bank;
      capture_readout <= access_readout;
      capture_half <= access_half;
      capture_bank <= access_bank;
      for (int b = 0; b < BANKS; b++) begin
        access_entry[b] <= ctrl_entry[b];
        capture_entry[b] <= access_entry[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_lo[b]) begin
        capture_lo[b] <= dout_lo[b];
      end
      if (read_hi[b]) begin
        capture_hi[b] <= dout_hi[b];
      end
    end
  end

  // readout response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_rvalid <= 1'b0;
      rd_rdata <= '0;
    end else begin
      rd_rvalid <= capture_readout;
      if (!capture_readout) begin
        rd_rdata <= '0;
      end else if (capture_half) begin
        rd_rdata <= capture_hi[capture_bank];
      end else begin
        rd_rdata <= capture_lo[capture_bank];
      end
    end
  end

  // checks
  // The checks start after a clock edge with the reset asserted. A simulation
  // may start with the reset pin already low, and the log's registers are
  // then cleared only at the first clock edge, which must not judge them.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && end_valid[2]) begin
      assert (entry_first[end_entry[2]] || entry_read[end_entry[2]]);
    end
    if (reset_seen && rst_n && ann_valid) begin
      assert (!entry_valid[alloc_ptr] || (burst_done && done_entry == alloc_ptr));
    end
    if (reset_seen && rst_n && rd_req) begin
      assert (!pending_valid);
    end
  end

endmodule

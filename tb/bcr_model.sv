// Reference model of skathi_bcr, cycle-accurate at the block ports. We keep
// each lane's NCO state, work out every word with the formulas of the lane
// operation and hand the results to the ports at the cycles the latencies give.
// The log, the readout, the window generator, the register chain and the ring
// node are modelled by event time, not by their pipelines.
module bcr_model
  import bcr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [127:0]  ts_edge_mask,
  input  logic [1023:0] ts_fine_time,
  output logic [175:0]  rec_phase,
  output logic [191:0]  rec_period,
  output logic [127:0]  rec_edge_mask,
  output logic [31:0]   rec_lock,
  input  logic          seq_valid,
  input  logic [9:0]    seq_slot,
  input  logic [3:0]    seq_length,
  input  logic          seq_first,
  output logic [63:0]   log_data,
  output logic          log_valid,
  input  logic          log_ready,
  input  logic          ring_in,
  output logic          ring_out,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  localparam int PARTITIONS = 4;
  localparam int BURSTS = 64;
  localparam int FRAME_BITS = 52;
  localparam int CHAIN_RETURN = 38;
  localparam int QUAD_RESET_LAG = 2;
  localparam int PHASE_MASK = (1 << PHASE_W) - 1;
  localparam logic [31:0] TOP_ID = 32'h42435201;
  localparam logic [23:0] QUAD_ID = 24'h424351;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);

  // Resets and reset flags

  logic core_sync_first;
  logic core_sync_second;
  logic ring_sync_first;
  logic ring_sync_second;
  logic core_reset_n;
  logic ring_reset_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_first <= 1'b0;
      core_sync_second <= 1'b0;
    end else begin
      core_sync_first <= 1'b1;
      core_sync_second <= core_sync_first;
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync_first <= 1'b0;
      ring_sync_second <= 1'b0;
    end else begin
      ring_sync_first <= 1'b1;
      ring_sync_second <= ring_sync_first;
    end
  end

  assign core_reset_n = test_mode ? rst_n : core_sync_second;
  assign ring_reset_n = test_mode ? ring_rst_n : ring_sync_second;

  // flag of the core reset, ring_clk side
  logic core_reset_flag;
  always @(posedge ring_clk or negedge core_reset_n) begin
    if (!core_reset_n) core_reset_flag <= 1'b1;
    else core_reset_flag <= 1'b0;
  end

  // flag of the ring reset, clk side
  logic ring_reset_flag;
  always @(posedge clk or negedge ring_reset_n) begin
    if (!ring_reset_n) ring_reset_flag <= 1'b1;
    else ring_reset_flag <= 1'b0;
  end

  // handshake between the halves
  logic        ring_request;
  logic        ring_hold_write;
  logic [10:0] ring_hold_address;
  logic [31:0] ring_hold_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  // Helpers

  function automatic int wrap11(input int value);
    int low;
    low = value & 'h7FF;
    return (low >= 1024) ? low - 2048 : low;
  endfunction

  function automatic int sign_extend(input int value, input int bits);
    int low;
    low = value & ((1 << bits) - 1);
    return (low >= (1 << (bits - 1))) ? low - (1 << bits) : low;
  endfunction

  function automatic int partition_of(input int lane);
    return 2 * (lane / 8) + lane % 2;
  endfunction

  function automatic int block_lane(input int partition, input int local_lane);
    return 8 * (partition / 2) + 2 * local_lane + partition % 2;
  endfunction

  // edge at which a chain frame launched at edge 0 is taken by the node
  function automatic int node_access_edge(input int node);
    case (node)
      0: return 6;
      1: return 12;
      3: return 18;
      2: return 25;
      default: return 31;
    endcase
  endfunction

  // Core domain state

  int now;

  // The partitions leave reset two edges after the top, so their lanes take
  // no word before this one (test_mode releases everything together).
  int lane_first_word;

  // top registers
  int window_latency;
  bit window_enable;
  bit window_dropped;
  int skew_reference;
  int skew_slot;
  bit skew_armed;
  bit skew_valid;
  int readout_partition;
  int readout_start;
  int readout_count;
  int skew_min [LANES];
  int skew_max [LANES];
  int skew_sum [LANES];

  // partition registers
  int preamble [PARTITIONS];
  int kp_shift [PARTITIONS];
  int ki_shift [PARTITIONS];
  int lock_tolerance [PARTITIONS];
  bit first_edge_falls [PARTITIONS];
  int snap_slot [PARTITIONS];
  bit snap_armed [PARTITIONS];
  bit snap_valid [PARTITIONS];
  int snap_count [LANES];
  int snap_offset [LANES];
  int snap_first [LANES];
  int snap_last [LANES];
  int snap_high [LANES];

  // lane NCO and relock bypass
  int phase [LANES];
  int period [LANES];
  bit locked [LANES];
  int previous_mask [LANES];
  int bypass_left [LANES];
  int bypass_base [LANES];

  // results of the last eight words, by word number modulo 8
  bit word_relock [LANES][8];
  int word_relock_phase [LANES][8];
  int word_prop [LANES][8];
  int word_integ [LANES][8];
  bit word_lock_ok [LANES][8];
  int word_mask [LANES][8];

  // window marks of the last sixteen words
  bit word_in_window [16];
  bit word_start [16];
  bit word_end [16];
  int word_burst [16];

  // lane output registers
  int out_phase [LANES];
  int out_period [LANES];
  int out_mask [LANES];
  int out_lock [LANES];

  // taken bursts, by number modulo BURSTS
  int bursts_taken;
  int mark_id;
  int write_id;
  int snap_id;
  int skew_id;
  int prefetch_id [2];
  bit have_previous;
  int previous_start;
  int previous_end;
  int burst_slot [BURSTS];
  bit burst_first [BURSTS];
  int burst_start [BURSTS];
  int burst_end [BURSTS];
  int burst_count [BURSTS][LANES];
  int burst_offset [BURSTS][LANES];
  int burst_time_first [BURSTS][LANES];
  int burst_time_last [BURSTS][LANES];
  int burst_high [BURSTS][LANES];
  int burst_skew_min [BURSTS][LANES];
  int burst_skew_max [BURSTS][LANES];
  int burst_skew_sum [BURSTS][LANES];

  // statistics of the burst in progress
  int stat_count [LANES];
  int stat_offset [LANES];
  int stat_first [LANES];
  int stat_last [LANES];
  int stat_even [LANES];
  int stat_odd [LANES];
  int skew_acc_min [LANES];
  int skew_acc_max [LANES];
  int skew_acc_sum [LANES];

  // log, one array of records per partition; the SRAMs are not reset
  logic [RECORD_W-1:0] log_memory [PARTITIONS][1024];

  initial begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int x = 0; x < 1024; x++) log_memory[p][x] = '0;
    end
  end

  // readout
  bit readout_busy;
  int run_partition;
  int run_start;
  int run_reads;
  int run_issued;
  bit read_in_flight;
  bit read_pending;
  int read_slot;
  int read_half;
  int read_earliest;
  int read_arrival;
  logic [SRAM_DATA_W-1:0] read_data;
  logic [SRAM_DATA_W-1:0] beat_buffer [4];
  int buffer_head;
  int buffer_count;

  // core half of the crossing and the register chain
  bit chain_busy;
  int chain_launch;
  bit chain_write;
  int chain_node;
  int chain_index;
  int chain_data;
  bit chain_dropped;
  int chain_read;
  bit acknowledge;
  // A core reset leaves the read data alone, because the ring half still loads
  // it when the acknowledge had already entered its synchronizer.
  int held_data;
  bit wait_request_low;
  bit request_first;
  bit request_sync;
  bit ring_flag_first;
  bit ring_flag_sync;

  // Registers

  function automatic int register_read(input int node, input int index);
    int p;
    int n;
    int value;
    value = 0;
    if (node == 0) begin
      case (index)
        'h00: value = int'(TOP_ID);
        'h01: value = (int'(window_enable) << 8) | window_latency;
        'h02: value = int'(window_dropped);
        'h03: value = skew_reference;
        'h04: value = (int'(skew_valid) << 17) | (int'(skew_armed) << 16) | skew_slot;
        'h05: value = (readout_start << 16) | readout_partition;
        'h06: value = readout_count;
        'h07: value = int'(readout_busy);
        default: begin
          if (index >= 'h10 && index < 'h10 + 3 * LANES) begin
            n = (index - 'h10) / 3;
            case ((index - 'h10) % 3)
              0: value = skew_min[n];
              1: value = skew_max[n];
              default: value = skew_sum[n];
            endcase
          end
        end
      endcase
    end else if (node <= PARTITIONS) begin
      p = node - 1;
      case (index)
        'h00: value = (int'(QUAD_ID) << 8) | p;
        'h01: value = preamble[p];
        'h02: value = (int'(first_edge_falls[p]) << 20) | (lock_tolerance[p] << 8)
                      | (ki_shift[p] << 4) | kp_shift[p];
        'h03: begin
          for (int l = 0; l < QUAD_LANES; l++) value |= int'(locked[block_lane(p, l)]) << l;
        end
        'h04: value = (int'(snap_valid[p]) << 17) | (int'(snap_armed[p]) << 16) | snap_slot[p];
        default: begin
          if (index >= 'h10 && index < 'h10 + 5 * QUAD_LANES) begin
            n = block_lane(p, (index - 'h10) / 5);
            case ((index - 'h10) % 5)
              0: value = snap_count[n];
              1: value = snap_offset[n];
              2: value = snap_first[n];
              3: value = snap_last[n];
              default: value = snap_high[n];
            endcase
          end
        end
      endcase
    end
    return value;
  endfunction

  task automatic register_write(input int node, input int index, input int data, input bit busy_before);
    int p;
    if (node == 0) begin
      case (index)
        'h01: begin
          window_latency = (data & 'h1F) < LATENCY_MIN ? LATENCY_MIN : data & 'h1F;
          window_enable = data[8];
        end
        'h02: if (data[0]) window_dropped = 1'b0;
        'h03: skew_reference = data & 'hF;
        'h04: begin
          skew_slot = data & 'h3FF;
          if (data[16]) begin
            skew_armed = 1'b1;
            skew_valid = 1'b0;
          end
        end
        'h05: begin
          readout_partition = data & 'h3;
          readout_start = (data >> 16) & 'h3FF;
        end
        'h06: readout_count = data & 'h7FF;
        'h07: begin
          if (data[0] && !busy_before) begin
            readout_busy = 1'b1;
            run_partition = readout_partition;
            run_start = readout_start;
            run_reads = 2 * ((readout_count == 0) ? 1024 : readout_count);
            run_issued = 0;
          end
        end
        default: ;
      endcase
    end else if (node <= PARTITIONS) begin
      p = node - 1;
      case (index)
        'h01: preamble[p] = data;
        'h02: begin
          kp_shift[p] = data & 'hF;
          ki_shift[p] = (data >> 4) & 'hF;
          lock_tolerance[p] = (data >> 8) & 'h3FF;
          first_edge_falls[p] = data[20];
        end
        'h04: begin
          snap_slot[p] = data & 'h3FF;
          if (data[16]) begin
            snap_armed[p] = 1'b1;
            snap_valid[p] = 1'b0;
          end
        end
        default: ;
      endcase
    end
  endtask

  // Core domain reset

  task automatic core_reset();
    now = 0;
    lane_first_word = test_mode ? 0 : QUAD_RESET_LAG;

    window_latency = 8;
    window_enable = 1'b1;
    window_dropped = 1'b0;
    skew_reference = 0;
    skew_slot = 0;
    skew_armed = 1'b0;
    skew_valid = 1'b0;
    readout_partition = 0;
    readout_start = 0;
    readout_count = 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      preamble[p] = 'h00FF0000;
      kp_shift[p] = 6;
      ki_shift[p] = 12;
      lock_tolerance[p] = 64;
      first_edge_falls[p] = 1'b0;
      snap_slot[p] = 0;
      snap_armed[p] = 1'b0;
      snap_valid[p] = 1'b0;
    end

    for (int n = 0; n < LANES; n++) begin
      skew_min[n] = 0;
      skew_max[n] = 0;
      skew_sum[n] = 0;
      snap_count[n] = 0;
      snap_offset[n] = 0;
      snap_first[n] = 0;
      snap_last[n] = 0;
      snap_high[n] = 0;
      phase[n] = 0;
      period[n] = int'(PERIOD_RESET);
      locked[n] = 1'b0;
      previous_mask[n] = 0;
      bypass_left[n] = 0;
      bypass_base[n] = 0;
      out_phase[n] = 0;
      out_period[n] = 0;
      out_mask[n] = 0;
      out_lock[n] = 0;
      stat_count[n] = 0;
      stat_offset[n] = 0;
      stat_first[n] = 0;
      stat_last[n] = 0;
      stat_even[n] = 0;
      stat_odd[n] = 0;
      skew_acc_min[n] = 0;
      skew_acc_max[n] = 0;
      skew_acc_sum[n] = 0;
    end

    bursts_taken = 0;
    mark_id = 0;
    write_id = 0;
    snap_id = 0;
    skew_id = 0;
    prefetch_id[0] = 0;
    prefetch_id[1] = 0;
    have_previous = 1'b0;
    previous_start = 0;
    previous_end = 0;

    readout_busy = 1'b0;
    run_partition = 0;
    run_start = 0;
    run_reads = 0;
    run_issued = 0;
    read_in_flight = 1'b0;
    read_pending = 1'b0;
    read_slot = 0;
    read_half = 0;
    read_earliest = 0;
    read_arrival = 0;
    read_data = '0;
    buffer_head = 0;
    buffer_count = 0;

    chain_busy = 1'b0;
    chain_launch = 0;
    chain_write = 1'b0;
    chain_node = 0;
    chain_index = 0;
    chain_data = 0;
    chain_dropped = 1'b0;
    chain_read = 0;
    acknowledge = 1'b0;
    wait_request_low = 1'b1;
    request_first = 1'b0;
    request_sync = 1'b0;
    ring_flag_first = 1'b1;
    ring_flag_sync = 1'b1;
  endtask

  // Core domain, one clk edge

  task automatic core_step();
    int word;
    int b;
    bit access;
    bit busy_before;
    bit drop_now;
    bit bank_used;
    int l;
    int p;
    int c;
    int s;
    int e;
    int period_new;
    int reference;
    int d;
    logic [RECORD_W-1:0] record;
    int field_count;
    int field_offset;

    now++;
    busy_before = readout_busy;

    // register access of the chain frame at its node
    access = chain_busy && chain_node <= PARTITIONS
             && now == chain_launch + node_access_edge(chain_node);
    if (access && !chain_write) chain_read = register_read(chain_node, chain_index);

    // skew of the word whose rec_* were at the pins in the last cycle
    word = now - 7;
    if (word >= 0 && word_in_window[word % 16]) begin
      reference = skew_reference;
      for (int n = 0; n < LANES; n++) begin
        d = wrap11(out_phase[n] - out_phase[reference]);
        if (word_start[word % 16]) begin
          skew_acc_min[n] = d;
          skew_acc_max[n] = d;
          skew_acc_sum[n] = d;
        end else begin
          if (d < skew_acc_min[n]) skew_acc_min[n] = d;
          if (d > skew_acc_max[n]) skew_acc_max[n] = d;
          skew_acc_sum[n] += d;
        end
      end
      if (word_end[word % 16]) begin
        b = word_burst[word % 16] % BURSTS;
        for (int n = 0; n < LANES; n++) begin
          burst_skew_min[b][n] = skew_acc_min[n];
          burst_skew_max[b][n] = skew_acc_max[n];
          burst_skew_sum[b][n] = skew_acc_sum[n];
        end
      end
    end

    // lane outputs, from the NCO registers of the last cycle
    word = now - 6;
    if (word >= lane_first_word) begin
      for (int n = 0; n < LANES; n++) begin
        out_phase[n] = ((phase[n] - 32 * period[n]) & PHASE_MASK) >> 7;
        out_period[n] = period[n] >> 4;
        out_mask[n] = word_mask[n][word % 8];
        out_lock[n] = (int'(locked[n]) << 1) | int'(word_in_window[word % 16]);
      end
    end

    // NCO update
    word = now - 5;
    if (word >= 0 && word_in_window[word % 16]) begin
      for (int n = 0; n < LANES; n++) begin
        period_new = period[n] + word_integ[n][word % 8];
        if (period_new < int'(PERIOD_MIN)) period_new = int'(PERIOD_MIN);
        if (period_new > int'(PERIOD_MAX)) period_new = int'(PERIOD_MAX);
        if (word_relock[n][word % 8]) phase[n] = (word_relock_phase[n][word % 8] + 32 * period_new) & PHASE_MASK;
        else phase[n] = (phase[n] + 8 * period_new + word_prop[n][word % 8]) & PHASE_MASK;
        period[n] = period_new;
        locked[n] = word_lock_ok[n][word % 8];
      end
    end

    // window generator
    drop_now = 1'b0;
    if (seq_valid) begin
      c = now - 1;
      s = c + window_latency;
      e = s + int'(seq_length);
      if (window_enable && (!have_previous || (s >= previous_start + 2 && s > previous_end))) begin
        b = bursts_taken % BURSTS;
        if (bursts_taken - skew_id >= BURSTS) $error("bcr_model: burst table overflow");
        burst_slot[b] = int'(seq_slot);
        burst_first[b] = seq_first;
        burst_start[b] = s;
        burst_end[b] = e;
        bursts_taken++;
        have_previous = 1'b1;
        previous_start = s;
        previous_end = e;
      end else begin
        drop_now = 1'b1;
      end
    end

    // partition snapshots at E+5
    if (snap_id < bursts_taken && burst_end[snap_id % BURSTS] + 5 == now) begin
      b = snap_id % BURSTS;
      for (p = 0; p < PARTITIONS; p++) begin
        if (snap_armed[p] && snap_slot[p] == burst_slot[b]) begin
          for (l = 0; l < QUAD_LANES; l++) begin
            c = block_lane(p, l);
            snap_count[c] = burst_count[b][c];
            snap_offset[c] = sign_extend(burst_offset[b][c], STAT_OFFSET_W);
            snap_first[c] = burst_time_first[b][c];
            snap_last[c] = burst_time_last[b][c];
            snap_high[c] = sign_extend(burst_high[b][c], STAT_HIGH_W);
          end
          snap_valid[p] = 1'b1;
          snap_armed[p] = 1'b0;
        end
      end
      snap_id++;
    end

    // skew snapshot at E+9
    if (skew_id < bursts_taken && burst_end[skew_id % BURSTS] + 9 == now) begin
      b = skew_id % BURSTS;
      if (skew_armed && skew_slot == burst_slot[b]) begin
        for (int n = 0; n < LANES; n++) begin
          skew_min[n] = sign_extend(burst_skew_min[b][n], ERROR_W);
          skew_max[n] = sign_extend(burst_skew_max[b][n], ERROR_W);
          skew_sum[n] = sign_extend(burst_skew_sum[b][n], SKEW_SUM_W);
        end
        skew_valid = 1'b1;
        skew_armed = 1'b0;
      end
      skew_id++;
    end

    // readout request register
    if (readout_busy && run_issued < run_reads && !read_in_flight && buffer_count <= 3) begin
      read_slot = (run_start + run_issued / 2) % 1024;
      read_half = run_issued % 2;
      read_earliest = now + run_partition / 2 + 2;
      read_in_flight = 1'b1;
      read_pending = 1'b1;
      run_issued++;
    end

    // SRAM operations of each bank
    for (int bank = 0; bank < 2; bank++) begin
      bank_used = 1'b0;

      if (write_id < bursts_taken && burst_end[write_id % BURSTS] + 6 == now
          && burst_slot[write_id % BURSTS] % 2 == bank) begin
        b = write_id % BURSTS;
        for (p = 0; p < PARTITIONS; p++) begin
          record = burst_first[b] ? '0 : log_memory[p][burst_slot[b]];
          for (l = 0; l < QUAD_LANES; l++) begin
            c = block_lane(p, l);
            field_count = (int'(record[32 * l +: 12]) + burst_count[b][c]) & 'hFFF;
            field_offset = (int'(record[32 * l + 12 +: 20]) + burst_offset[b][c]) & 'hFFFFF;
            record[32 * l +: 32] = 32'((field_offset << 12) | field_count);
          end
          log_memory[p][burst_slot[b]] = record;
        end
        write_id++;
        bank_used = 1'b1;
      end

      while (prefetch_id[bank] < bursts_taken
             && (burst_first[prefetch_id[bank] % BURSTS]
                 || burst_slot[prefetch_id[bank] % BURSTS] % 2 != bank)) begin
        prefetch_id[bank]++;
      end
      if (prefetch_id[bank] < bursts_taken) begin
        b = prefetch_id[bank] % BURSTS;
        if (now >= burst_end[b] + 3) $error("bcr_model: prefetch of slot %0d still pending at E+3", burst_slot[b]);
        if (!bank_used && now >= burst_start[b]) begin
          prefetch_id[bank]++;
          bank_used = 1'b1;
        end
      end

      if (!bank_used && read_pending && read_slot % 2 == bank && now >= read_earliest) begin
        record = log_memory[run_partition][read_slot];
        read_data = (read_half == 0) ? record[63:0] : record[127:64];
        read_arrival = now + 3 + run_partition / 2;
        read_pending = 1'b0;
      end
    end

    // readout buffer
    if (buffer_count > 0 && log_ready) begin
      buffer_head = (buffer_head + 1) % 4;
      buffer_count--;
    end
    if (read_in_flight && !read_pending && now == read_arrival) begin
      if (buffer_count == 4) $error("bcr_model: readout buffer overflow");
      beat_buffer[(buffer_head + buffer_count) % 4] = read_data;
      buffer_count++;
      read_in_flight = 1'b0;
      if (run_issued == run_reads) readout_busy = 1'b0;
    end

    // register writes, after the automatic updates of this edge
    if (access && chain_write) register_write(chain_node, chain_index, chain_data, busy_before);
    if (drop_now) window_dropped = 1'b1;

    // core half of the handshake
    if (chain_busy && now == chain_launch + CHAIN_RETURN) begin
      chain_busy = 1'b0;
      if (!chain_dropped && !ring_flag_sync) begin
        acknowledge = 1'b1;
        held_data = chain_write ? chain_data : (chain_node <= PARTITIONS ? chain_read : 0);
      end
    end else if (acknowledge && !request_sync) begin
      acknowledge = 1'b0;
    end else if (!chain_busy && !acknowledge && request_sync && !wait_request_low && !ring_flag_sync) begin
      chain_busy = 1'b1;
      chain_launch = now;
      chain_write = ring_hold_write;
      chain_node = int'(ring_hold_address[10:8]);
      chain_index = int'(ring_hold_address[7:0]);
      chain_data = ring_hold_write ? int'(ring_hold_data) : 0;
      chain_dropped = 1'b0;
      chain_read = 0;
    end
    if (ring_flag_sync) begin
      wait_request_low = 1'b1;
      acknowledge = 1'b0;
      if (chain_busy) chain_dropped = 1'b1;
    end else if (wait_request_low && !request_sync) begin
      wait_request_low = 1'b0;
    end
    request_sync = request_first;
    request_first = ring_request;
    ring_flag_sync = ring_flag_first;
    ring_flag_first = ring_reset_flag;

    // the word sampled at this edge
    word = now - 1;
    while (mark_id < bursts_taken && burst_end[mark_id % BURSTS] < word) mark_id++;
    b = mark_id % BURSTS;
    word_in_window[word % 16] = mark_id < bursts_taken && burst_start[b] <= word;
    word_start[word % 16] = word_in_window[word % 16] && burst_start[b] == word;
    word_end[word % 16] = word_in_window[word % 16] && burst_end[b] == word;
    word_burst[word % 16] = mark_id;
    if (word >= lane_first_word) begin
      for (int n = 0; n < LANES; n++) predict(n, word, b);
    end
  endtask

  // Prediction, relock, loop sum and statistics of one lane's word

  task automatic predict(input int n, input int word, input int b);
    int p;
    int mask;
    int base;
    int t [SLOTS];
    int error [SLOTS];
    int history;
    int care;
    bit relock;
    int first;
    int relock_phase;
    int delta;
    int sum;
    int scaled;
    int index;
    int time_stamp;
    int area;

    p = partition_of(n);
    mask = int'(ts_edge_mask[8 * n +: 8]);

    // phase base
    if (bypass_left[n] > 0) begin
      base = (bypass_base[n] + 8 * period[n]) & PHASE_MASK;
      bypass_base[n] = base;
      bypass_left[n]--;
    end else begin
      base = phase[n];
    end

    // edge errors
    for (int k = 0; k < SLOTS; k++) begin
      t[k] = 256 * k + int'(ts_fine_time[64 * n + 8 * k +: 8]);
      error[k] = wrap11(t[k] - (((base + k * period[n]) & PHASE_MASK) >> 7));
    end

    // relock
    history = (mask << 8) | previous_mask[n];
    care = (preamble[p] >> 16) & 'hFFFF;
    relock = word_start[word % 16] && (((history ^ preamble[p]) & care) == 0) && mask != 0;
    relock_phase = 0;
    if (relock) begin
      first = 0;
      while (!mask[first]) first++;
      relock_phase = (128 * t[first] - first * period[n]) & PHASE_MASK;
      delta = wrap11((base >> 7) - (relock_phase >> 7));
      for (int k = 0; k < SLOTS; k++) error[k] = wrap11(error[k] + delta);
      bypass_base[n] = relock_phase;
      bypass_left[n] = 3;
    end

    // loop sum
    sum = 0;
    for (int k = 0; k < LOOP_TAPS; k++) begin
      if (mask[k]) sum += error[k];
    end
    scaled = 128 * sum;
    word_relock[n][word % 8] = relock;
    word_relock_phase[n][word % 8] = relock_phase;
    word_prop[n][word % 8] = scaled >>> kp_shift[p];
    word_integ[n][word % 8] = scaled >>> ki_shift[p];
    word_lock_ok[n][word % 8] = (sum < 0 ? -sum : sum) <= lock_tolerance[p];
    word_mask[n][word % 8] = mask;
    previous_mask[n] = mask;

    // burst statistics
    if (word_in_window[word % 16]) begin
      if (word_start[word % 16]) begin
        stat_count[n] = 0;
        stat_offset[n] = 0;
        stat_first[n] = 0;
        stat_last[n] = 0;
        stat_even[n] = 0;
        stat_odd[n] = 0;
      end
      index = word - burst_start[b];
      for (int k = 0; k < SLOTS; k++) begin
        if (mask[k]) begin
          time_stamp = 2048 * index + t[k];
          if (stat_count[n] == 0) stat_first[n] = time_stamp;
          stat_last[n] = time_stamp;
          if (stat_count[n] % 2 == 0) stat_even[n] += time_stamp;
          else stat_odd[n] += time_stamp;
          stat_count[n]++;
          stat_offset[n] += error[k];
        end
      end
      if (word_end[word % 16]) begin
        // A falling first edge takes T_0 off, so that the figure is the time
        // spent high between the first and the last edge.
        area = first_edge_falls[p] ? stat_even[n] - stat_odd[n] : stat_odd[n] - stat_even[n];
        if (stat_count[n] > 0) begin
          if (((stat_count[n] - 1) % 2 == 1) == first_edge_falls[p]) area += stat_last[n];
          if (first_edge_falls[p]) area -= stat_first[n];
        end
        burst_count[b][n] = stat_count[n];
        burst_offset[b][n] = stat_offset[n];
        burst_time_first[b][n] = stat_first[n];
        burst_time_last[b][n] = stat_last[n];
        burst_high[b][n] = area;
      end
    end
  endtask

  // Core domain process

  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) core_reset();
    else core_step();

    for (int n = 0; n < LANES; n++) begin
      rec_phase[REC_PHASE_W * n +: REC_PHASE_W] <= REC_PHASE_W'(out_phase[n]);
      rec_period[REC_PERIOD_W * n +: REC_PERIOD_W] <= REC_PERIOD_W'(out_period[n]);
      rec_edge_mask[SLOTS * n +: SLOTS] <= SLOTS'(out_mask[n]);
      rec_lock[2 * n +: 2] <= 2'(out_lock[n]);
    end
    log_valid <= buffer_count > 0;
    log_data <= (buffer_count > 0) ? beat_buffer[buffer_head] : '0;
    core_acknowledge <= acknowledge;
    core_read_data <= 32'(held_data);
  end

  // Ring node, ring_clk domain

  typedef enum int {RING_IDLE, RING_RECEIVE, RING_WAIT, RING_SEND} ring_state_t;

  ring_state_t ring_state;
  int ring_bits;
  logic [FRAME_BITS-1:0] frame_in;
  logic [FRAME_BITS-1:0] frame_out;
  bit request;
  bit acknowledge_first;
  bit acknowledge_sync;
  bit core_flag_first;
  bit core_flag_sync;
  bit ring_output;

  task automatic ring_reset();
    ring_state = RING_IDLE;
    ring_bits = 0;
    frame_in = '0;
    frame_out = '0;
    request = 1'b0;
    acknowledge_first = 1'b0;
    acknowledge_sync = 1'b0;
    core_flag_first = 1'b1;
    core_flag_sync = 1'b1;
    ring_output = 1'b0;
  endtask

  task automatic ring_send(input bit ack, input bit use_read_data);
    frame_out = frame_in;
    frame_out[5:0] = frame_in[5:0] - 6'd1;
    if (use_read_data) frame_out[50:19] = core_read_data;
    frame_out[51] = ack;
    ring_output = 1'b1;
    ring_bits = 0;
    ring_state = RING_SEND;
  endtask

  task automatic ring_step();
    bit carry_out;
    carry_out = frame_in[5:0] == 6'd0 && (frame_in[7:6] == 2'd1 || frame_in[7:6] == 2'd2);

    case (ring_state)
      RING_IDLE: begin
        if (ring_in) begin
          ring_state = RING_RECEIVE;
          ring_bits = 0;
        end
      end
      RING_RECEIVE: begin
        frame_in[ring_bits] = ring_in;
        ring_bits++;
        if (ring_bits == FRAME_BITS) ring_state = RING_WAIT;
      end
      RING_WAIT: begin
        if (!carry_out) begin
          ring_send(frame_in[51], 1'b0);
        end else if (core_flag_sync) begin
          request = 1'b0;
          ring_send(1'b0, 1'b0);
        end else if (request && acknowledge_sync) begin
          request = 1'b0;
          ring_send(1'b1, frame_in[7:6] == 2'd1);
        end else if (!request && !acknowledge_sync) begin
          request = 1'b1;
        end
      end
      default: begin
        if (ring_bits < FRAME_BITS) begin
          ring_output = frame_out[ring_bits];
          ring_bits++;
        end else begin
          ring_output = 1'b0;
          ring_bits = 0;
          ring_state = ring_in ? RING_RECEIVE : RING_IDLE;
        end
      end
    endcase

    acknowledge_sync = acknowledge_first;
    acknowledge_first = core_acknowledge;
    core_flag_sync = core_flag_first;
    core_flag_first = core_reset_flag;
  endtask

  always @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) ring_reset();
    else ring_step();

    ring_out <= ring_output;
    ring_request <= request;
    ring_hold_write <= frame_in[7:6] == 2'd2;
    ring_hold_address <= frame_in[18:8];
    ring_hold_data <= frame_in[50:19];
  end

endmodule

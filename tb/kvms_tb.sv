`timescale 1ns/1ps

// Top-level testbench of kvms, checked against a shadow of its lines, page table and registers
module kvms_tb;

  localparam int CORES = 8;
  localparam int LINE_COUNT = 4096;
  localparam int ENTRY_COUNT = 2048;
  localparam int RECORDS = 16384;
  localparam int RUN_CYCLES = 200000;
  localparam int STALL_CYCLES = 3000;
  // the 256-cycle clear and four registers between the banks and the ports
  localparam int READY_CYCLES = 260;

  localparam logic [3:0] KIND_GATHER = 4'h1;
  localparam logic [3:0] KIND_REGISTER = 4'h2;
  localparam logic [3:0] KIND_ENTRY = 4'h3;
  localparam logic [3:0] KIND_FENCE = 4'h4;

  localparam logic [7:0] CREDIT_INIT = 8'h00;
  localparam logic [7:0] CORE_ENABLE = 8'h01;
  localparam logic [7:0] ERROR_CLEAR = 8'h02;
  localparam logic [7:0] ERROR_INJECT = 8'h03;

  localparam int ITEM_BEAT = 0;
  localparam int ITEM_WAIT = 1;
  localparam int ITEM_IDLE = 2;

  localparam logic [7:0] RECORD_DESC = 8'h01;
  localparam logic [7:0] RECORD_BEAT = 8'h02;
  localparam logic [7:0] RECORD_LINE = 8'h03;
  localparam logic [7:0] RECORD_QUIET = 8'h04;
  localparam logic [7:0] RECORD_WAIT = 8'h05;
  localparam logic [7:0] RECORD_END = 8'h0F;

  typedef struct {
    logic [255:0] data;
    int address;
    int unsigned writer;
    bit loose;
    bit kv;
    bit last;
    bit first;
    int unsigned gather;
    int unsigned accepted;
    logic [5:0] limit;
    logic [7:0] mask;
  } expected_t;

  typedef struct {
    int kind;
    bit first;
    logic [255:0] data;
    int unsigned count;
  } write_item_t;

  // Everything that is not timed lives in this class, so that Verilator compiles each method once
  // instead of inlining it at every call.
  class Bench;

    int unsigned cycle = 0;
    int failures = 0;
    int failure_limit = 3;

    // shadow of the block
    logic [255:0] shadow_line [LINE_COUNT];
    bit shadow_poison [LINE_COUNT];
    int unsigned line_writer [LINE_COUNT];
    logic [25:0] shadow_entry [ENTRY_COUNT];
    bit entry_bad [ENTRY_COUNT];
    logic [5:0] credit_limit;
    logic [7:0] enable_now;
    logic [20:0] inject;
    bit error_expected;
    bit error_allowed;

    // write-port framing as the block must see it
    bit packet_open;
    int beats_left;
    logic [2:0] packet_bank;
    logic [3:0] packet_frame;
    logic [4:0] packet_line;
    int unsigned packet_serial;
    int unsigned packets_complete;
    int unsigned packets_fenced;
    int unsigned settled;
    bit fence_open;

    // expected lines, in order
    expected_t expected_q [$];
    logic [257:0] file_q [$];
    bit file_mode = 1'b0;
    int unsigned gather_serial = 0;
    int unsigned accept_cycle [int unsigned];
    int unsigned first_line_cycle [int unsigned];
    int unsigned first_line_count [int unsigned];
    int unsigned current_gather = 0;
    int unsigned watched_gather = 0;
    int unsigned watched_cycles [$];
    int current_count = 0;
    int unsigned lines_seen = 0;
    int unsigned last_line_cycle = 0;
    int unsigned desc_taken = 0;
    int unsigned beats_taken = 0;
    int unsigned release_cycle = 0;
    bit in_reset = 1'b1;
    bit powered = 1'b0;
    logic [4:0] reset_samples = '1;
    bit ready_seen = 1'b0;
    bit watch_beats = 1'b0;
    int fall_offset_ps = 0;
    int edges_low = 0;

    // cores
    int held [CORES];
    int unsigned credit_due [CORES][$];
    int credit_delay [CORES];
    int credit_spread [CORES];
    bit core_stuck [CORES];
    bit credits_held = 1'b0;
    bit extra_credit [CORES];
    bit stale_credits = 1'b0;
    int stale [CORES];

    // stimulus
    logic [63:0] desc_q [$];
    write_item_t write_q [$];
    int desc_idle_pct = 0;
    int write_idle_pct = 0;
    bit noise = 1'b0;
    int unsigned packets_issued = 0;
    int unsigned packets_fence_issued = 0;

    // what the next edge drives
    bit desc_hold;
    bit desc_valid_next;
    logic [63:0] desc_data_next;
    bit wr_valid_next;
    bit wr_first_next;
    logic [255:0] wr_data_next;
    logic [CORES-1:0] credit_next;

    function new();
      for (int core = 0; core < CORES; core++) begin
        credit_delay[core] = 2;
        credit_spread[core] = 0;
        core_stuck[core] = 1'b0;
        held[core] = 0;
      end
      reset_shadow();
    endfunction

    function void fail(string text);
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      failures++;
      if (failures >= failure_limit)
        $finish;
    endfunction

    function logic [255:0] random_line();
      logic [255:0] value;
      for (int word = 0; word < 8; word++)
        value[32*word +: 32] = $urandom;
      return value;
    endfunction

    function void raise_error();
      error_expected = 1'b1;
      error_allowed = 1'b1;
    endfunction

    function void reset_shadow();
      for (int address = 0; address < LINE_COUNT; address++) begin
        shadow_line[address] = '0;
        shadow_poison[address] = 1'b0;
        line_writer[address] = 0;
      end
      for (int address = 0; address < ENTRY_COUNT; address++) begin
        shadow_entry[address] = '0;
        entry_bad[address] = 1'b0;
      end
      credit_limit = '0;
      enable_now = 8'hFF;
      inject = '0;
      error_expected = 1'b0;
      error_allowed = 1'b0;
      packet_open = 1'b0;
      beats_left = 0;
      packets_complete = 0;
      packets_fenced = 0;
      settled = 0;
      fence_open = 1'b0;
      expected_q.delete();
      file_q.delete();
      // the cores drop what they hold, and return its credits after the reset only when told to
      for (int core = 0; core < CORES; core++) begin
        stale[core] = stale_credits ? held[core] : 0;
        held[core] = 0;
        credit_due[core].delete();
        extra_credit[core] = 1'b0;
      end
    endfunction

    // line and entry writes, with error injection
    function void store_line(int address, logic [255:0] data);
      logic [71:0] mask [4];
      logic [8:0] position;
      bit bad = 1'b0;
      for (int word = 0; word < 4; word++)
        mask[word] = '0;
      if (inject != '0 && !inject[20]) begin
        for (int flip = 0; flip < 2; flip++) begin
          position = inject[10*flip +: 9];
          if (inject[10*flip+9] && position[6:0] < 7'd72)
            mask[position[8:7]][position[6:0]] = ~mask[position[8:7]][position[6:0]];
        end
        inject = '0;
      end
      // one flip in a word is corrected, two leave its data bits as stored
      for (int word = 0; word < 4; word++)
        if ($countones(mask[word]) == 2) begin
          bad = 1'b1;
          data[64*word +: 64] = data[64*word +: 64] ^ mask[word][63:0];
        end
      shadow_line[address] = data;
      shadow_poison[address] = bad;
      line_writer[address] = packet_serial;
    endfunction

    function void store_entry(int address, logic [25:0] entry);
      logic [31:0] mask = '0;
      if (inject != '0 && inject[20]) begin
        for (int flip = 0; flip < 2; flip++)
          if (inject[10*flip+9])
            mask[inject[10*flip +: 5]] = ~mask[inject[10*flip +: 5]];
        inject = '0;
      end
      shadow_entry[address] = entry;
      entry_bad[address] = $countones(mask) == 2;
    endfunction

    // descriptor link, as accepted
    function void take_gather(logic [63:0] packet);
      logic [3:0] sequence_number = packet[3:0];
      logic [6:0] first = packet[10:4];
      int count = int'(packet[14:11]) + 1;
      logic [3:0] head = packet[18:15];
      logic [6:0] block;
      logic [10:0] index;
      logic [25:0] entry;
      bit usable [16];
      logic [25:0] entries [16];
      expected_t line;
      gather_serial++;
      accept_cycle[gather_serial] = cycle;
      for (int offset = 0; offset < count; offset++) begin
        block = first + 7'(offset);
        index = {block[2:0], sequence_number, block[6:3]};
        entries[offset] = shadow_entry[index];
        usable[offset] = shadow_entry[index][25] && shadow_entry[index][24:21] == head && !entry_bad[index];
        if (!usable[offset])
          raise_error();
      end
      for (int kv = 0; kv < 2; kv++)
        for (int offset = 0; offset < count; offset++)
          for (int number = 0; number < 32; number++) begin
            entry = entries[offset];
            line.kv = kv[0];
            line.last = kv == 1 && offset == count - 1 && number == 31;
            line.first = kv == 0 && offset == 0 && number == 0;
            line.gather = gather_serial;
            line.accepted = cycle;
            line.limit = credit_limit;
            line.mask = enable_now;
            if (usable[offset]) begin
              line.address = kv == 1 ? {entry[13:11], entry[10:7], 5'(number)} : {entry[20:18], entry[17:14], 5'(number)};
              line.data = shadow_line[line.address];
              line.writer = line_writer[line.address];
              line.loose = line_writer[line.address] > settled;
              if (shadow_poison[line.address])
                raise_error();
            end else begin
              line.address = -1;
              line.data = '0;
              line.writer = 0;
              line.loose = 1'b0;
            end
            expected_q.push_back(line);
          end
    endfunction

    function void take_register(logic [7:0] address, logic [31:0] data);
      case (address)
        CREDIT_INIT: begin
          // with credit_init at 0 no line can have left, so the queued lines go out on the new count
          if (credit_limit == '0)
            foreach (expected_q[index])
              expected_q[index].limit = data[5:0];
          credit_limit = data[5:0];
        end
        CORE_ENABLE: enable_now = data[7:0];
        ERROR_CLEAR: error_expected = 1'b0;
        ERROR_INJECT: inject = data[20:0];
        default: ;
      endcase
    endfunction

    function void take_desc(logic [63:0] packet);
      desc_taken++;
      // whatever follows a fence must find the fenced packets written
      if (fence_open) begin
        if (packets_complete < packets_fenced)
          fail($sformatf("packet accepted past a fence of %0d write packets with %0d complete on the write port", packets_fenced, packets_complete));
        settled = packets_fenced;
        fence_open = 1'b0;
      end
      case (packet[63:60])
        KIND_GATHER: take_gather(packet);
        KIND_REGISTER: take_register(packet[7:0], packet[39:8]);
        KIND_ENTRY: store_entry(int'({packet[6:4], packet[3:0], packet[10:7]}), packet[36:11]);
        KIND_FENCE: begin
          packets_fenced += packet[15:0];
          fence_open = 1'b1;
        end
        default: raise_error();
      endcase
    endfunction

    // write port, as accepted
    function void take_beat(bit first, logic [255:0] data);
      beats_taken++;
      if (first) begin
        if (packet_open && beats_left > 0)
          raise_error();
        packet_open = 1'b1;
        packet_bank = data[2:0];
        packet_frame = data[6:3];
        packet_line = data[11:7];
        beats_left = int'(data[16:12]) + 1;
        packet_serial = packets_complete + 1;
      end else if (packet_open && beats_left > 0) begin
        store_line(int'({packet_bank, packet_frame, packet_line}), data);
        packet_line++;
        beats_left--;
        if (beats_left == 0) begin
          packets_complete++;
          packet_open = 1'b0;
        end
      end
    endfunction

    // one line at the core ports
    function void take_line(bit kv, bit last, logic [255:0] data);
      expected_t line;
      logic [257:0] from_file;
      bit data_good;
      lines_seen++;
      last_line_cycle = cycle;
      if (expected_q.size() == 0) begin
        fail($sformatf("a line with no gather to carry it (kv %0b last %0b)", kv, last));
        return;
      end
      line = expected_q.pop_front();
      data_good = data == line.data;
      if (!data_good && line.address >= 0 && (line.loose || line_writer[line.address] != line.writer))
        data_good = data == shadow_line[line.address];
      if (!data_good)
        fail($sformatf("gather %0d %0s line of bank %0d frame %0d line %0d: data %h, expected %h", line.gather, line.kv ? "V" : "K",
                       line.address >>> 9, line.address >>> 5 & 15, line.address & 31, data, line.data));
      if (kv != line.kv || last != line.last)
        fail($sformatf("gather %0d: kv %0b last %0b, expected kv %0b last %0b", line.gather, kv, last, line.kv, line.last));
      if (line.first) begin
        first_line_cycle[line.gather] = cycle;
        first_line_count[line.gather] = lines_seen;
      end
      if (line.gather != current_gather) begin
        current_gather = line.gather;
        current_count = 0;
      end
      current_count++;
      if (line.gather == watched_gather)
        watched_cycles.push_back(cycle);
      if (file_mode) begin
        if (file_q.size() == 0)
          fail("a line that the model's case does not hold");
        else begin
          from_file = file_q.pop_front();
          if (from_file != {last, kv, data})
            fail($sformatf("line differs from the model: last %0b kv %0b data %h", from_file[257], from_file[256], from_file[255:0]));
        end
      end
      for (int core = 0; core < CORES; core++)
        if (line.mask[core] && enable_now[core]) begin
          if (held[core] >= int'(line.limit))
            fail($sformatf("core %0d sent a line while it holds %0d lines on %0d credits", core, held[core], line.limit));
          held[core]++;
          credit_due[core].push_back(cycle + credit_delay[core] - 1 + $urandom_range(credit_spread[core], 0));
        end
    endfunction

    function void watch_ports(bit rst_n, bit desc_ready, bit wr_ready, bit error, logic [CORES-1:0] valid, bit kv, bit last,
                              logic [255:0] data, int differs);
      // the ports show power-up values until reset has acted at one edge
      if (!powered) begin
        powered = !rst_n;
        return;
      end
      if (differs >= 0)
        fail($sformatf("core %0d port differs from core 0", differs));
      if (valid[0])
        take_line(kv, last, data);
      if (!rst_n) begin
        if (desc_ready || wr_ready)
          fail("a ready is high while the block is in reset");
        if (!in_reset)
          reset_shadow();
        in_reset = 1'b1;
        return;
      end
      if (in_reset) begin
        release_cycle = cycle;
        ready_seen = 1'b0;
      end
      in_reset = 1'b0;
      if ((desc_ready || wr_ready) && !ready_seen) begin
        ready_seen = 1'b1;
        $display("first ready %0d cycles after reset", cycle - release_cycle);
      end
      if ((desc_ready || wr_ready) && cycle - release_cycle < READY_CYCLES)
        fail($sformatf("a ready is high %0d cycles after reset, %0d early", cycle - release_cycle,
                       READY_CYCLES - (cycle - release_cycle)));
      if (!(desc_ready && wr_ready) && cycle - release_cycle == READY_CYCLES)
        fail($sformatf("desc_ready %0b and wr_ready %0b %0d cycles after reset, where both rise", desc_ready, wr_ready,
                       READY_CYCLES));
      if (error && !error_allowed)
        fail("kv_error is set with no cause");
    endfunction

    function void return_credits();
      credit_next = '0;
      for (int core = 0; core < CORES; core++) begin
        if (extra_credit[core]) begin
          credit_next[core] = 1'b1;
          extra_credit[core] = 1'b0;
        end else if (stale[core] > 0 && !in_reset && cycle - release_cycle > 2) begin
          credit_next[core] = 1'b1;
          stale[core]--;
          raise_error();
        end else if (!core_stuck[core] && !credits_held && credit_due[core].size() > 0 && credit_due[core][0] <= cycle) begin
          credit_next[core] = 1'b1;
          void'(credit_due[core].pop_front());
          held[core]--;
        end
      end
    endfunction

    function void drive_desc(bit hold);
      desc_hold = hold;
      if (hold)
        return;
      desc_valid_next = desc_q.size() > 0 && $urandom_range(99, 0) >= desc_idle_pct;
      desc_data_next = desc_valid_next ? desc_q[0] : {$urandom, $urandom};
    endfunction

    function void drive_write(bit hold);
      while (write_q.size() > 0 && write_q[0].kind != ITEM_BEAT) begin
        if (write_q[0].kind == ITEM_WAIT) begin
          if (desc_taken < write_q[0].count)
            break;
          write_q[0].kind = ITEM_IDLE;
          write_q[0].count = write_q[0].data[31:0];
        end
        if (write_q[0].count > 0) begin
          write_q[0].count--;
          break;
        end
        void'(write_q.pop_front());
      end
      wr_valid_next = write_q.size() > 0 && write_q[0].kind == ITEM_BEAT && (hold || $urandom_range(99, 0) >= write_idle_pct);
      wr_first_next = wr_valid_next && write_q[0].first;
      wr_data_next = wr_valid_next ? write_q[0].data : random_line();
    endfunction

    // one rising edge of kv_clk, with the values that the ports had just before it
    function void clock_edge(bit rst_n, bit desc_valid, bit desc_ready, logic [63:0] desc_data, bit wr_valid, bit wr_ready,
                             bit wr_first, logic [255:0] wr_data, bit error, logic [CORES-1:0] valid, bit kv, bit last,
                             logic [255:0] data, int differs);
      cycle++;

      // The block resets at the second to fourth edge after an edge that saw kv_rst_n low.
      reset_samples = {reset_samples[3:0], rst_n};
      watch_ports(&reset_samples[4:2], desc_ready, wr_ready, error, valid, kv, last, data, differs);
      edges_low = rst_n && &reset_samples[4:2] ? 0 : edges_low + 1;
      if (watch_beats && !(&reset_samples[4:2]) && (desc_valid && desc_ready || wr_valid && wr_ready))
        fail($sformatf("a beat accepted at edge %0d after a fall %0d ps into the cycle (descriptor %0b, write %0b)", edges_low,
                       fall_offset_ps, desc_valid && desc_ready, wr_valid && wr_ready));
      return_credits();
      if (desc_valid && desc_ready) begin
        void'(desc_q.pop_front());
        take_desc(desc_data);
      end
      if (wr_valid && wr_ready) begin
        void'(write_q.pop_front());
        take_beat(wr_first, wr_data);
      end
      drive_desc(desc_valid && !desc_ready);
      drive_write(wr_valid && !wr_ready);
      if (expected_q.size() > 0 && cycle - last_line_cycle > STALL_CYCLES && cycle - expected_q[0].accepted > STALL_CYCLES)
        fail($sformatf("no line for %0d cycles with gather %0d waiting", STALL_CYCLES, expected_q[0].gather));
      if (cycle > RUN_CYCLES) begin
        fail("watchdog: the run did not end");
        $finish;
      end
    endfunction

    // stimulus
    function logic [63:0] filler(int width);
      logic [63:0] bits = noise ? {$urandom, $urandom} : '0;
      return bits >> width << width;
    endfunction

    function void send_desc(logic [63:0] packet);
      desc_q.push_back(packet);
    endfunction

    function void register_write(logic [7:0] address, logic [31:0] data);
      logic [63:0] packet = filler(40);
      packet[63:60] = KIND_REGISTER;
      packet[39:0] = {data, address};
      send_desc(packet);
    endfunction

    function void map(int sequence_number, int block, logic [25:0] entry);
      logic [63:0] packet = filler(37);
      packet[63:60] = KIND_ENTRY;
      packet[36:0] = {entry, 7'(block), 4'(sequence_number)};
      send_desc(packet);
    endfunction

    function void gather(int sequence_number, int first, int count, int head);
      logic [63:0] packet = filler(19);
      packet[63:60] = KIND_GATHER;
      packet[18:0] = {4'(head), 4'(count - 1), 7'(first), 4'(sequence_number)};
      send_desc(packet);
    endfunction

    function void fence(int count);
      logic [63:0] packet = filler(16);
      packet[63:60] = KIND_FENCE;
      packet[15:0] = 16'(count);
      send_desc(packet);
    endfunction

    // a fence for every packet sent since the last one
    function void fence_all();
      fence(packets_issued - packets_fence_issued);
      packets_fence_issued = packets_issued;
    endfunction

    function logic [25:0] entry_of(int head, int k_bank, int k_frame, int v_bank, int v_frame);
      return {1'b1, 4'(head), 3'(k_bank), 4'(k_frame), 3'(v_bank), 4'(v_frame), 7'($urandom)};
    endfunction

    function void send_beat(bit first, logic [255:0] data);
      write_item_t item;
      item.kind = ITEM_BEAT;
      item.first = first;
      item.data = data;
      item.count = 0;
      write_q.push_back(item);
    endfunction

    function void write_idle(int cycles);
      write_item_t item;
      item.kind = ITEM_IDLE;
      item.first = 1'b0;
      item.data = '0;
      item.count = cycles;
      write_q.push_back(item);
    endfunction

    // hold the write port until count descriptor packets have been accepted, then delay
    function void write_wait(int unsigned count, int delay);
      write_item_t item;
      item.kind = ITEM_WAIT;
      item.first = 1'b0;
      item.data = 256'(delay);
      item.count = count;
      write_q.push_back(item);
    endfunction

    // hold the write port until every descriptor packet queued so far has been accepted
    function void write_after_desc(int delay);
      write_wait(desc_taken + desc_q.size(), delay);
    endfunction

    // a packet of beats data beats from line, of which only the first sent are sent
    function void send_packet(int bank, int frame, int line, int beats, int sent = -1);
      logic [255:0] header = noise ? random_line() : '0;
      header[16:0] = {5'(beats - 1), 5'(line), 4'(frame), 3'(bank)};
      send_beat(1'b1, header);
      if (sent < 0)
        sent = beats;
      for (int beat = 0; beat < sent; beat++)
        send_beat(1'b0, random_line());
      if (sent == beats)
        packets_issued++;
    endfunction

    function void fill(int bank, int frame);
      send_packet(bank, frame, 0, 32);
    endfunction

    // a refill whose lines carry their own bank, frame and line number in the top bits
    function void fill_marked(int bank, int frame);
      logic [255:0] header = '0;
      logic [255:0] line;
      header[16:0] = {5'd31, 5'd0, 4'(frame), 3'(bank)};
      send_beat(1'b1, header);
      for (int number = 0; number < 32; number++) begin
        line = random_line();
        line[255:232] = {8'(bank), 8'(frame), 8'(number)};
        send_beat(1'b0, line);
      end
      packets_issued++;
    endfunction

    // stimulus after a reset starts its own fence count
    function void restart_counts();
      packets_issued = 0;
      packets_fence_issued = 0;
    endfunction

    function void set_credits(int delay, int spread);
      for (int core = 0; core < CORES; core++) begin
        credit_delay[core] = delay;
        credit_spread[core] = spread;
        core_stuck[core] = 1'b0;
      end
    endfunction

    function bit credits_home();
      for (int core = 0; core < CORES; core++)
        if (!core_stuck[core] && credit_due[core].size() > 0 || stale[core] > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit idle(bit desc_valid, bit wr_valid);
      return desc_q.size() == 0 && !desc_valid && write_q.size() == 0 && !wr_valid && expected_q.size() == 0 && credits_home();
    endfunction

    function bit check_error(bit error);
      if (error !== error_expected)
        fail($sformatf("kv_error is %0b at a quiet point, expected %0b", error, error_expected));
      error_allowed = error_expected;
      return error_expected;
    endfunction

  endclass

  // requesters of a bank, in the order of its grant pointer
  localparam int WALK = 0;
  localparam int READ = 1;
  localparam int APPEND = 2;
  localparam int CONFIGURATION = 3;
  localparam int REQUESTERS = 4;

  // Reference of the banks' grant rule. A pointer is unknown (-1) until a grant sets it, so a bank
  // whose first request of a case meets another one has no prediction.
  class Arbiter;

    int pointer [8];

    function new();
      foreach (pointer[bank])
        pointer[bank] = -1;
    endfunction

    // the requester that the bank grants: -1 for none, -2 when the pointer is not known yet
    function int grant(int bank, logic [REQUESTERS-1:0] requests);
      int start = pointer[bank] < 0 ? 0 : pointer[bank];
      int requester;
      if (requests == '0)
        return -1;
      if (pointer[bank] < 0 && $countones(requests) > 1)
        return -2;
      for (int step = 0; step < REQUESTERS; step++) begin
        requester = (start + step) % REQUESTERS;
        if (requests[requester]) begin
          pointer[bank] = (requester + 1) % REQUESTERS;
          return requester;
        end
      end
      return -1;
    endfunction

  endclass

  // clocks
  real period_ns;
  logic kv_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic kv_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) kv_clk = ~kv_clk;
  end

  // scan_clk runs at 10 ns in every run, and test_mode keeps it away from the logic
  initial forever #5.0 scan_clk = ~scan_clk;

  // ports
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  wire desc_ready;
  wire kv_error;
  logic wr_valid = 1'b0;
  logic wr_first = 1'b0;
  logic [255:0] wr_data = '0;
  wire wr_ready;
  wire [CORES-1:0] core_valid;
  wire [CORES-1:0] core_kv;
  wire [CORES-1:0] core_last;
  wire [255:0] core_data [CORES];
  logic [CORES-1:0] core_credit = '0;
  wire [19:0] scan_out;

  kvms dut (
    .kv_clk(kv_clk),
    .scan_clk(scan_clk),
    .kv_rst_n(kv_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .kv_error(kv_error),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_first(wr_first),
    .wr_data(wr_data),
    .core0_valid(core_valid[0]),
    .core0_kv(core_kv[0]),
    .core0_last(core_last[0]),
    .core0_data(core_data[0]),
    .core0_credit(core_credit[0]),
    .core1_valid(core_valid[1]),
    .core1_kv(core_kv[1]),
    .core1_last(core_last[1]),
    .core1_data(core_data[1]),
    .core1_credit(core_credit[1]),
    .core2_valid(core_valid[2]),
    .core2_kv(core_kv[2]),
    .core2_last(core_last[2]),
    .core2_data(core_data[2]),
    .core2_credit(core_credit[2]),
    .core3_valid(core_valid[3]),
    .core3_kv(core_kv[3]),
    .core3_last(core_last[3]),
    .core3_data(core_data[3]),
    .core3_credit(core_credit[3]),
    .core4_valid(core_valid[4]),
    .core4_kv(core_kv[4]),
    .core4_last(core_last[4]),
    .core4_data(core_data[4]),
    .core4_credit(core_credit[4]),
    .core5_valid(core_valid[5]),
    .core5_kv(core_kv[5]),
    .core5_last(core_last[5]),
    .core5_data(core_data[5]),
    .core5_credit(core_credit[5]),
    .core6_valid(core_valid[6]),
    .core6_kv(core_kv[6]),
    .core6_last(core_last[6]),
    .core6_data(core_data[6]),
    .core6_credit(core_credit[6]),
    .core7_valid(core_valid[7]),
    .core7_kv(core_kv[7]),
    .core7_last(core_last[7]),
    .core7_data(core_data[7]),
    .core7_credit(core_credit[7])
  );

  Bench bench = new();

  // the eight port groups must agree in every cycle
  function automatic int differing_core();
    for (int core = 1; core < CORES; core++)
      if (core_valid[core] != core_valid[0]
          || core_valid[0] && (core_kv[core] != core_kv[0] || core_last[core] != core_last[0] || core_data[core] != core_data[0]))
        return core;
    return -1;
  endfunction

  always @(posedge kv_clk) begin
    bench.clock_edge(kv_rst_n, desc_valid, desc_ready, desc_data, wr_valid, wr_ready, wr_first, wr_data, kv_error,
                     core_valid, core_kv[0], core_last[0], core_data[0], differing_core());
    core_credit <= bench.credit_next;
    if (!bench.desc_hold) begin
      desc_valid <= bench.desc_valid_next;
      desc_data <= bench.desc_data_next;
    end
    wr_valid <= bench.wr_valid_next;
    wr_first <= bench.wr_first_next;
    wr_data <= bench.wr_data_next;
  end

  // timed helpers
  task automatic clock(int cycles);
    repeat (cycles) @(posedge kv_clk);
  endtask

  // reset falls and rises between edges
  task automatic apply_reset(int cycles);
    @(posedge kv_clk);
    #(period_ns / 4.0);
    kv_rst_n = 1'b0;
    repeat (cycles) @(posedge kv_clk);
    #(period_ns / 2.0);
    kv_rst_n = 1'b1;
  endtask

  task automatic wait_quiet();
    int unsigned start = bench.cycle;
    while (!bench.idle(desc_valid, wr_valid)) begin
      @(posedge kv_clk);
      if (bench.cycle - start > 4 * STALL_CYCLES) begin
        bench.fail($sformatf("not quiet after %0d cycles: %0d packets, %0d write items, %0d lines waiting",
                             bench.cycle - start, bench.desc_q.size(), bench.write_q.size(), bench.expected_q.size()));
        $finish;
      end
    end
    clock(12);
  endtask

  task automatic check_error();
    void'(bench.check_error(kv_error));
  endtask

  task automatic clear_error();
    bench.register_write(ERROR_CLEAR, $urandom);
    wait_quiet();
    check_error();
  endtask

  // wait until a gather has sent a number of lines
  task automatic wait_gather_line(int unsigned gather, int number);
    int unsigned start = bench.cycle;
    while (bench.current_gather < gather || bench.current_gather == gather && bench.current_count < number) begin
      @(posedge kv_clk);
      if (bench.cycle - start > 2 * STALL_CYCLES) begin
        bench.fail($sformatf("gather %0d did not reach line %0d", gather, number));
        return;
      end
    end
  endtask

  task automatic wait_first_line(int unsigned gather);
    int unsigned start = bench.cycle;
    while (!bench.first_line_cycle.exists(gather)) begin
      @(posedge kv_clk);
      if (bench.cycle - start > 2 * STALL_CYCLES) begin
        bench.fail($sformatf("gather %0d sent no line", gather));
        $finish;
      end
    end
  endtask

  task automatic start_run(int credits);
    bench.set_credits(2, 0);
    apply_reset(3);
    if (credits > 0)
      bench.register_write(CREDIT_INIT, credits);
  endtask

  task automatic finish_run();
    wait_quiet();
    check_error();
    if (bench.failures == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // sustained interleaved-page workload
  bit appending = 1'b0;

  task automatic run_workload();
    int unsigned base;
    int unsigned from_gather;
    int unsigned to_gather;
    real rate;
    start_run(16);
    for (int block = 0; block < 16; block++) begin
      bench.fill(block % 8, 2 * (block / 8));
      bench.fill(block % 8, 2 * (block / 8) + 1);
      bench.map(0, block, bench.entry_of(5, block % 8, 2 * (block / 8), block % 8, 2 * (block / 8) + 1));
    end
    bench.fence_all();
    wait_quiet();

    bench.set_credits(4, 0);
    base = bench.gather_serial;
    for (int number = 0; number < 12; number++)
      bench.gather(0, 4 * (number % 4), 4, 5);
    appending = 1'b1;
    fork
      for (int number = 0; appending; number++) begin
        clock(64);
        if (appending)
          bench.send_packet(number % 8, 8 + number / 8 % 8, 2 * number % 32, 2);
      end
    join_none

    // measured from the first line of the fourth gather to that of the twelfth
    from_gather = base + 4;
    to_gather = base + 12;
    wait_first_line(to_gather);
    appending = 1'b0;
    rate = 100.0 * real'(bench.first_line_count[to_gather] - bench.first_line_count[from_gather])
           / real'(bench.first_line_cycle[to_gather] - bench.first_line_cycle[from_gather]);
    $display("FIGURE line_rate_pct %0.2f", rate);
  endtask

  // first line of a gather on idle banks, with the walk pointer one bank past its first block, then
  // the grant order at banks that walks share with reads and appends
  task automatic run_latency();
    int worst = 0;
    int latency;
    int cases [3][4] = '{'{1, 4, 4, 4}, '{10, 1, 2, 16}, '{0, 1, 0, 4}};
    start_run(16);
    bench.set_credits(4, 0);
    for (int block = 0; block < 20; block++)
      bench.map(1, block, bench.entry_of(3, block % 8, 4 + block / 8, (block + 3) % 8, 8 + block / 8));
    for (int block = 0; block < 8; block++)
      bench.fill(block % 8, 4);
    bench.fence_all();
    wait_quiet();

    foreach (cases[number]) begin
      bench.gather(1, cases[number][0], cases[number][1], 3);
      wait_quiet();
      bench.gather(1, cases[number][2], cases[number][3], 3);
      wait_first_line(bench.gather_serial);
      latency = int'(bench.first_line_cycle[bench.gather_serial] - bench.accept_cycle[bench.gather_serial]);
      $display("first line of %0d blocks from bank %0d after %0d cycles", cases[number][3], cases[number][2] % 8, latency);
      if (latency > worst)
        worst = latency;
      wait_quiet();
    end
    $display("FIGURE first_line_cycles %0d", worst);

    // grant order at banks shared by walks, reads and appends
    for (int bank = 0; bank < 8; bank++) begin
      bench.map(5, bank, bench.entry_of(2, (bank + 3) % 8, 0, (bank + 5) % 8, 0));
      bench.map(6, bank, bench.entry_of(2, bank, 1, (bank + 4) % 8, 1));
      bench.map(7, bank, bench.entry_of(2, (bank + 2) % 8, 2, (bank + 6) % 8, 2));
    end
    wait_quiet();
    for (int bank = 0; bank < 8; bank++)
      for (int phase = 0; phase < 4; phase++)
        walk_against_appends(bank, phase);
    for (int bank = 0; bank < 8; bank++)
      walk_against_reads(bank);
  endtask

  // A refill streams into a bank while a one-block gather walks it. The model takes the append
  // requester as asking in every cycle of the refill. In the cycle after its own grant it may not
  // ask, which moves no other requester's grant, since the bank's pointer is then past it.
  task automatic walk_against_appends(int bank, int phase);
    Arbiter model = new();
    logic [REQUESTERS-1:0] requests;
    int unsigned beats = bench.beats_taken;
    int unsigned from;
    int unsigned serial;
    int unsigned accepted;
    int walk_cycle = -1;
    int granted;
    bench.fill(bank, 12 + phase);
    while (bench.beats_taken < beats + 10)
      @(posedge kv_clk);
    from = bench.cycle;
    clock(phase);
    serial = bench.gather_serial + 1;
    bench.gather(5, bank, 1, 2);
    while (bench.gather_serial < serial)
      @(posedge kv_clk);
    if (bench.beats_taken - beats > 30)
      bench.fail($sformatf("bank %0d: the refill was written before the walk could meet it", bank));
    wait_first_line(serial);

    // walk requested from the second cycle after the descriptor
    accepted = bench.accept_cycle[serial];
    for (int unsigned cycle = from; cycle < accepted + 16 && walk_cycle < 0; cycle++) begin
      requests = '0;
      requests[APPEND] = 1'b1;
      requests[WALK] = cycle >= accepted + 2;
      granted = model.grant(bank, requests);
      if (granted == -2)
        bench.fail($sformatf("bank %0d: no prediction, two requests before any grant", bank));
      if (granted == WALK)
        walk_cycle = int'(cycle);
    end
    if (bench.first_line_cycle[serial] != walk_cycle + 13)
      bench.fail($sformatf("bank %0d with appends (phase %0d): walk due at cycle %0d, first line %0d cycles after the descriptor, expected %0d",
                           bank, phase, walk_cycle, bench.first_line_cycle[serial] - accepted, walk_cycle + 13 - accepted));
    wait_quiet();
  endtask

  // A second gather's walk meets the first gather's K page at its bank. The model predicts every
  // read grant there, and each K line must reach the cores 7 cycles after its grant.
  task automatic walk_against_reads(int bank);
    Arbiter model = new();
    logic [REQUESTERS-1:0] requests;
    int unsigned first = bench.gather_serial + 1;
    int unsigned accepted [2];
    bit walked [2] = '{1'b0, 1'b0};
    int read_from = -1;
    int reads = 0;
    int granted;
    int unsigned predicted [$];
    bench.watched_gather = first;
    bench.watched_cycles.delete();
    bench.gather(6, bank, 1, 2);
    wait_gather_line(first, 8);
    bench.gather(7, bank, 1, 2);
    wait_quiet();
    bench.watched_gather = 0;

    // walks from the second cycle after their descriptors, reads from the sixth after the walk's grant
    accepted[0] = bench.accept_cycle[first];
    accepted[1] = bench.accept_cycle[first + 1];
    for (int unsigned cycle = accepted[0]; reads < 32 && cycle < accepted[0] + 200; cycle++) begin
      requests = '0;
      requests[WALK] = !walked[0] && cycle >= accepted[0] + 2 || !walked[1] && cycle >= accepted[1] + 2;
      requests[READ] = read_from >= 0 && cycle >= read_from;
      granted = model.grant(bank, requests);
      if (granted == -2)
        bench.fail($sformatf("bank %0d: no prediction, two requests before any grant", bank));
      if (granted == WALK && walked[0])
        walked[1] = 1'b1;
      if (granted == WALK && !walked[0]) begin
        walked[0] = 1'b1;
        read_from = int'(cycle) + 6;
      end
      if (granted == READ) begin
        predicted.push_back(cycle + 7);
        reads++;
      end
    end
    for (int number = 0; number < 32; number++)
      if (number >= predicted.size() || bench.watched_cycles[number] != predicted[number]) begin
        bench.fail($sformatf("bank %0d with a walk at cycle %0d: K line %0d of the gather reading it reached the cores at cycle %0d, expected %0d",
                             bank, accepted[1] + 2, number, bench.watched_cycles[number], number < predicted.size() ? predicted[number] : 0));
        break;
      end
  endtask

  // a two-page gather from one bank with four refills of that bank behind its first line
  task automatic share_bank(int bank);
    int unsigned lines;
    int unsigned beats;
    int unsigned gather;
    bench.gather(13, 2 * bank, 2, 9);
    gather = bench.gather_serial + 1;
    wait_first_line(gather);
    for (int number = 0; number < 4; number++)
      bench.fill(bank, 8 + number);
    clock(20);
    lines = bench.lines_seen;
    beats = bench.beats_taken;
    clock(80);
    $display("bank %0d shared: %0d lines and %0d write beats in 80 cycles", bank, bench.lines_seen - lines, bench.beats_taken - beats);
    if (bench.lines_seen - lines < 32 || bench.beats_taken - beats < 32)
      bench.fail($sformatf("bank %0d shared by reads and appends: %0d lines and %0d write beats in 80 cycles",
                           bank, bench.lines_seen - lines, bench.beats_taken - beats));
    wait_quiet();
  endtask

  // appends and refills beside gathers, and the framing of the write port
  task automatic run_traffic();
    start_run(16);
    bench.noise = 1'b1;
    bench.write_idle_pct = 20;
    bench.desc_idle_pct = 10;
    bench.set_credits(3, 4);
    for (int block = 0; block < 8; block++) begin
      bench.fill(block, 0);
      bench.fill(block, 1);
      bench.map(2, block, bench.entry_of(7, block, 0, (block + 3) % 8, 1));
    end
    bench.fence_all();
    wait_quiet();

    // gathers with writes to other frames going on
    for (int round = 0; round < 3; round++) begin
      bench.gather(2, 0, 8, 7);
      bench.gather(2, 4 + round, 2, 7);
      for (int number = 0; number < 6; number++) begin
        bench.send_packet($urandom_range(7, 0), 8 + round, $urandom_range(31, 0), 2);
        if (number % 3 == 0)
          bench.fill($urandom_range(7, 0), 12 + round);
      end
      wait_quiet();
      bench.fence_all();
    end

    // a packet that wraps within its frame
    bench.send_packet(0, 0, 30, 4);
    bench.fence_all();
    bench.gather(2, 0, 1, 7);
    wait_quiet();

    // a packet cut by a new header, then a data beat that no packet expects
    bench.send_packet(1, 0, 0, 4, 2);
    bench.send_packet(1, 0, 10, 1);
    bench.send_beat(1'b0, bench.random_line());
    bench.fence_all();
    bench.gather(2, 1, 1, 7);
    wait_quiet();
    check_error();
    clear_error();

    // reads and appends meeting on one bank share it by turns
    bench.write_idle_pct = 0;
    bench.desc_idle_pct = 0;
    for (int bank = 0; bank < 8; bank++) begin
      bench.map(13, 2 * bank, bench.entry_of(9, bank, 0, bank, 2));
      bench.map(13, 2 * bank + 1, bench.entry_of(9, bank, 1, bank, 3));
    end
    for (int bank = 0; bank < 8; bank++)
      share_bank(bank);

    // gathers back to back with the write port busy
    for (int number = 0; number < 4; number++) begin
      bench.gather(2, 2 * number, 3, 7);
      bench.fill($urandom_range(7, 0), 14);
    end
    wait_quiet();
  endtask

  // fences, including one that must wait for an append still held at the port
  task automatic run_fence();
    int unsigned taken;
    int unsigned start;
    start_run(16);
    bench.set_credits(2, 2);
    bench.map(3, 0, bench.entry_of(9, 5, 2, 6, 2));
    bench.map(3, 1, bench.entry_of(9, 5, 3, 6, 3));
    bench.fill(5, 2);
    bench.fill(6, 2);
    bench.fill(5, 3);
    bench.fill(6, 3);
    bench.fence_all();
    bench.gather(3, 0, 2, 9);
    wait_quiet();

    // a refill, then an append held back at the port
    bench.fill(5, 2);
    bench.write_idle(150);
    bench.send_packet(5, 2, 0, 2);
    bench.fence_all();
    bench.gather(3, 0, 1, 9);
    wait_quiet();

    // the same behind refills that fill the write buffer
    for (int number = 0; number < 6; number++)
      bench.fill(6, 2 + number % 2);
    bench.send_packet(6, 2, 30, 2);
    bench.fence_all();
    bench.gather(3, 0, 2, 9);
    wait_quiet();

    // a fence of zero passes at once
    taken = bench.desc_taken;
    bench.fence(0);
    bench.gather(3, 1, 1, 9);
    start = bench.cycle;
    while (bench.desc_taken < taken + 2 && bench.cycle - start < 40)
      @(posedge kv_clk);
    if (bench.desc_taken < taken + 2)
      bench.fail("a fence of zero holds the link");
    wait_quiet();

    // counts beyond a fence carry to the next
    bench.fill(5, 3);
    bench.fill(6, 3);
    bench.send_packet(5, 3, 5, 2);
    bench.fence(1);
    bench.fence(2);
    bench.packets_fence_issued = bench.packets_issued;
    bench.gather(3, 1, 1, 9);
    wait_quiet();
    bench.send_packet(6, 3, 7, 2);
    bench.send_packet(6, 3, 9, 2);
    bench.fence(1);
    wait_quiet();
    bench.fence(1);
    bench.packets_fence_issued = bench.packets_issued;
    bench.gather(3, 1, 1, 9);
    wait_quiet();

    // with no fence a gather finds each line old or new
    bench.gather(3, 0, 2, 9);
    bench.fill(5, 2);
    bench.fill(6, 3);
    bench.fence_all();
    wait_quiet();
  endtask

  // page-table writes against gathers, bad entries, registers and packet kinds
  task automatic run_table();
    logic [25:0] entry;
    start_run(16);
    bench.noise = 1'b1;
    bench.set_credits(2, 1);
    for (int block = 0; block < 16; block++)
      bench.map(4, block, bench.entry_of(2, block % 8, 6 + block / 8, (block + 1) % 8, 8 + block / 8));
    bench.fill(5, 7);
    bench.fill(6, 9);
    bench.fill(5, 12);
    bench.fill(6, 12);
    bench.fill(0, 6);
    bench.fill(1, 8);
    bench.fence_all();
    wait_quiet();

    // a table write right behind a 16-block gather changes its block 13
    bench.gather(4, 0, 16, 2);
    bench.map(4, 13, bench.entry_of(2, 5, 12, 6, 12));
    bench.gather(4, 13, 1, 2);
    bench.map(4, 14, bench.entry_of(2, 6, 12, 5, 12));
    bench.gather(4, 14, 1, 2);
    wait_quiet();
    check_error();

    // an invalid entry gives zeros and kv_error
    entry = bench.entry_of(2, 0, 6, 1, 8);
    entry[25] = 1'b0;
    bench.map(4, 3, entry);
    bench.gather(4, 2, 3, 2);
    wait_quiet();
    check_error();
    clear_error();

    // so does a head that differs
    bench.gather(4, 0, 2, 11);
    wait_quiet();
    check_error();
    clear_error();

    // blocks wrap at 128
    bench.map(4, 126, bench.entry_of(2, 6, 12, 5, 7));
    bench.map(4, 127, bench.entry_of(2, 5, 12, 0, 6));
    bench.gather(4, 126, 4, 2);

    // entries of another sequence stand apart
    bench.map(5, 0, bench.entry_of(8, 6, 9, 6, 12));
    bench.gather(5, 0, 1, 8);
    bench.gather(4, 0, 1, 2);
    wait_quiet();
    check_error();

    // packets of no kind are dropped and flagged
    bench.send_desc({4'h0, 28'($urandom), 32'($urandom)});
    bench.send_desc({4'h5, 28'($urandom), 32'($urandom)});
    bench.send_desc({4'hF, 28'($urandom), 32'($urandom)});
    bench.gather(4, 0, 1, 2);
    wait_quiet();
    check_error();
    clear_error();

    // registers that do not exist change nothing
    bench.register_write(8'h80, 32'h0);
    bench.register_write(8'h81, 32'h0);
    bench.register_write(8'h83, 32'h000F_FFFF);
    bench.register_write(8'h42, 32'h0);
    bench.register_write(8'hFF, 32'hFFFF_FFFF);
    bench.fill(5, 12);
    bench.fence_all();
    bench.gather(4, 13, 2, 2);
    wait_quiet();
    check_error();

    // the same entry read and rewritten by turns
    for (int number = 0; number < 4; number++) begin
      bench.map(4, 9, bench.entry_of(2, number, 6 + number % 2, 7 - number, 8 + number % 2));
      bench.gather(4, 8, 3, 2);
    end
    wait_quiet();
  endtask

  // single and double flips on stored lines and entries
  task automatic line_flips(logic [8:0] position0, bit enable0, logic [8:0] position1, bit enable1);
    int line = $urandom_range(30, 0);
    bench.register_write(ERROR_INJECT, {11'd0, 1'b0, enable1, position1, enable0, position0});
    bench.write_after_desc(24);
    bench.send_packet(2, 5, line, 1);
    bench.send_packet(2, 5, line + 1, 1);
    bench.fence_all();
    bench.gather(6, 0, 1, 1);
    wait_quiet();
    check_error();
    if (bench.error_expected)
      clear_error();
  endtask

  task automatic entry_flips(logic [8:0] position0, bit enable0, logic [8:0] position1, bit enable1);
    bench.register_write(ERROR_INJECT, {11'd0, 1'b1, enable1, position1, enable0, position0});
    bench.map(6, 1, bench.entry_of(1, 4, 6, 5, 6));
    bench.gather(6, 1, 1, 1);
    wait_quiet();
    check_error();
    if (bench.error_expected)
      clear_error();
  endtask

  // one line written with the given flips, which must be applied before the next register write
  task automatic inject_line(int bank, int line, logic [8:0] position0, logic [8:0] position1);
    bench.register_write(ERROR_INJECT, {11'd0, 1'b0, 1'b1, position1, 1'b1, position0});
    bench.write_after_desc(2);
    bench.send_packet(bank, 15, line, 1);
    while (bench.write_q.size() > 0)
      @(posedge kv_clk);
    clock(2);
  endtask

  // every data and check bit of every word of a bank, flipped alone and in pairs
  task automatic sweep_lines(int bank);
    logic [8:0] first [$];
    logic [8:0] second [$];
    for (int half = 0; half < 2; half++)
      for (int bit_number = 0; bit_number < 72; bit_number++) begin
        first.push_back({2'(half), 7'(bit_number)});
        second.push_back({2'(half + 2), 7'((bit_number * 5 + 3) % 72)});
      end
    for (int word = 0; word < 4; word++)
      for (int bit_number = 0; bit_number < 72; bit_number++) begin
        first.push_back({2'(word), 7'(bit_number)});
        second.push_back({2'(word), 7'((bit_number + 1 + bit_number * 7 % 70) % 72)});
      end
    flip_lines(bank, first, second);
  endtask

  // Every bit of every word as the first position, with the second one bit further on in each other
  // word. A position that also reached another word would give that word two flips.
  task automatic word_pairs(int bank);
    logic [8:0] first [$];
    logic [8:0] second [$];
    for (int first_word = 0; first_word < 4; first_word++)
      for (int second_word = 0; second_word < 4; second_word++)
        for (int bit_number = 0; bit_number < 72; bit_number++)
          if (first_word != second_word) begin
            first.push_back({2'(first_word), 7'(bit_number)});
            second.push_back({2'(second_word), 7'((bit_number + 1) % 72)});
          end
    flip_lines(bank, first, second);
  endtask

  // lines of one bank written with the given flips, read back 32 at a time
  task automatic flip_lines(int bank, logic [8:0] first [$], logic [8:0] second [$]);
    bench.map(11, bank, bench.entry_of(0, bank, 15, bank, 14));
    foreach (first[number]) begin
      inject_line(bank, number % 32, first[number], second[number]);
      if (number % 32 == 31 || number == first.size() - 1) begin
        bench.gather(11, bank, 1, 0);
        wait_quiet();
        if (bench.check_error(kv_error))
          clear_error();
      end
    end
  endtask

  // every entry bit of a bank corrected alone, and pairs that a stuck position bit would cancel
  task automatic sweep_entries(bit pairs);
    logic [4:0] position;
    for (int bank = 0; bank < 8; bank++) begin
      if (!pairs)
        for (int bit_number = 0; bit_number < 32; bit_number++) begin
          if (bit_number % 2 == 0)
            bench.register_write(ERROR_INJECT, {11'd0, 1'b1, 1'b0, 9'($urandom), 1'b1, 4'($urandom), 5'(bit_number)});
          else
            bench.register_write(ERROR_INJECT, {11'd0, 1'b1, 1'b1, 4'($urandom), 5'(bit_number), 1'b0, 9'($urandom)});
          bench.map(12, bank, bench.entry_of(2, bank, 15, (bank + 1) % 8, 15));
          bench.gather(12, bank, 1, 2);
        end
      else
        for (int bit_number = 0; bit_number < 5; bit_number++)
          for (int order = 0; order < 4; order++) begin
            position = 5'($urandom);
            position[bit_number] = order[1];
            if (order[0])
              bench.register_write(ERROR_INJECT, {11'd0, 1'b1, 1'b1, 4'd0, position ^ 5'(1 << bit_number), 1'b1, 4'd0, position});
            else
              bench.register_write(ERROR_INJECT, {11'd0, 1'b1, 1'b1, 4'd0, position, 1'b1, 4'd0, position ^ 5'(1 << bit_number)});
            bench.map(12, bank, bench.entry_of(2, bank, 15, (bank + 1) % 8, 15));
            bench.gather(12, bank, 1, 2);
          end
      wait_quiet();
      if (bench.check_error(kv_error))
        clear_error();
    end
  endtask

  task automatic run_ecc();
    start_run(16);
    bench.set_credits(2, 0);
    bench.map(6, 0, bench.entry_of(1, 2, 5, 3, 5));
    bench.fill(2, 5);
    bench.fill(3, 5);
    bench.fill(4, 6);
    bench.fill(5, 6);
    bench.fence_all();
    wait_quiet();

    // lines
    line_flips({2'd1, 7'd17}, 1'b1, 9'd0, 1'b0);
    line_flips({2'd2, 7'd70}, 1'b1, 9'd0, 1'b0);
    line_flips({2'd0, 7'd3}, 1'b1, {2'd0, 7'd40}, 1'b1);
    line_flips({2'd3, 7'd63}, 1'b1, {2'd3, 7'd64}, 1'b1);
    line_flips({2'd2, 7'd65}, 1'b1, {2'd2, 7'd71}, 1'b1);
    line_flips({2'd0, 7'd5}, 1'b1, {2'd3, 7'd66}, 1'b1);
    line_flips({2'd1, 7'd100}, 1'b1, {2'd1, 7'd7}, 1'b1);
    line_flips({2'd1, 7'd9}, 1'b0, {2'd1, 7'd10}, 1'b1);
    line_flips({2'd3, 7'd0}, 1'b1, {2'd3, 7'd127}, 1'b1);
    line_flips({2'd1, 7'd44}, 1'b1, {2'd1, 7'd44}, 1'b1);
    for (int number = 0; number < 4; number++)
      line_flips({2'(number), 7'($urandom_range(63, 0))}, 1'b1, {2'(number), 7'($urandom_range(127, 64))}, 1'b1);

    // a later write to error_inject replaces a pending one
    bench.register_write(ERROR_INJECT, {11'd0, 1'b0, 1'b1, 9'd1, 1'b1, 9'd2});
    line_flips({2'd2, 7'd33}, 1'b1, 9'd0, 1'b0);

    // entries
    entry_flips(9'd20, 1'b1, 9'd0, 1'b0);
    entry_flips(9'd28, 1'b1, 9'd0, 1'b0);
    entry_flips(9'd3, 1'b1, 9'd30, 1'b1);
    entry_flips(9'd0, 1'b1, 9'd25, 1'b1);
    entry_flips(9'd26, 1'b1, 9'd31, 1'b1);
    entry_flips({4'b1011, 5'd4}, 1'b1, 9'd0, 1'b0);
    entry_flips({4'b0110, 5'd12}, 1'b1, {4'b1001, 5'd24}, 1'b1);
    entry_flips(9'd17, 1'b1, {4'b0001, 5'd17}, 1'b1);

    // sweeps over every bank
    for (int bank = 0; bank < 8; bank++)
      sweep_lines(bank);
    sweep_entries(1'b0);
    sweep_entries(1'b1);
    for (int bank = 0; bank < 8; bank++)
      word_pairs(bank);

    // an entry flip waits for an entry write, and a line flip for a line write
    bench.register_write(ERROR_INJECT, {11'd0, 1'b1, 1'b1, 9'd5, 1'b1, 9'd6});
    bench.write_after_desc(24);
    bench.send_packet(2, 5, 3, 1);
    bench.fence_all();
    bench.gather(6, 0, 1, 1);
    wait_quiet();
    check_error();
    bench.map(6, 0, bench.entry_of(1, 2, 5, 3, 5));
    bench.gather(6, 0, 1, 1);
    wait_quiet();
    check_error();
    clear_error();
    bench.register_write(ERROR_INJECT, {11'd0, 1'b0, 1'b1, 9'd5, 1'b1, 9'd6});
    bench.map(6, 0, bench.entry_of(1, 2, 5, 3, 5));
    bench.gather(6, 0, 1, 1);
    wait_quiet();
    check_error();
    bench.write_after_desc(24);
    bench.send_packet(2, 5, 4, 1);
    bench.fence_all();
    bench.gather(6, 0, 1, 1);
    wait_quiet();
    check_error();
    clear_error();
  endtask

  // late and bursty credits, a stall across a page switch, and credit_init rewrites
  task automatic run_credits();
    int unsigned base;
    start_run(16);
    for (int block = 0; block < 8; block++) begin
      bench.map(7, block, bench.entry_of(3, block, 10, (block + 4) % 8, 11));
      bench.fill(block, 10);
      bench.fill((block + 4) % 8, 11);
    end
    bench.fence_all();
    wait_quiet();

    // credits late enough to fill the return queues
    bench.set_credits(24, 8);
    bench.gather(7, 0, 4, 3);
    bench.gather(7, 4, 2, 3);
    wait_quiet();

    // every credit held back, then returned in a burst
    bench.set_credits(3, 0);
    base = bench.gather_serial + 1;
    bench.gather(7, 0, 8, 3);
    wait_gather_line(base, 20);
    bench.credits_held = 1'b1;
    clock(60);
    bench.credits_held = 1'b0;

    // one core stalls across a page switch
    wait_gather_line(base, 316);
    bench.core_stuck[3] = 1'b1;
    clock(50);
    bench.core_stuck[3] = 1'b0;
    wait_gather_line(base, 450);
    bench.core_stuck[6] = 1'b1;
    clock(30);
    bench.core_stuck[6] = 1'b0;
    wait_quiet();
    check_error();

    // a credit beyond credit_init
    bench.raise_error();
    bench.extra_credit[6] = 1'b1;
    wait_quiet();
    check_error();
    clear_error();

    // credit_init rewritten while a slow core still holds lines
    bench.credit_delay[5] = 70;
    bench.gather(7, 0, 2, 3);
    bench.register_write(CREDIT_INIT, 8);
    bench.gather(7, 2, 2, 3);
    bench.register_write(CREDIT_INIT, 16);
    bench.gather(7, 4, 2, 3);
    wait_quiet();

    // one credit per core
    bench.set_credits(1, 0);
    bench.register_write(CREDIT_INIT, 1);
    bench.gather(7, 6, 2, 3);
    wait_quiet();
    bench.set_credits(5, 3);
    bench.register_write(CREDIT_INIT, 3);
    bench.gather(7, 1, 2, 3);
    bench.register_write(CREDIT_INIT, 16);
    wait_quiet();
    check_error();
  endtask

  // core_enable: a stuck core dropped in mid-gather, added back, and no core at all
  task automatic run_enable();
    int unsigned base;
    int unsigned start;
    start_run(16);
    bench.set_credits(3, 2);
    for (int block = 0; block < 4; block++) begin
      bench.map(8, block, bench.entry_of(6, block, 13, block + 4, 13));
      bench.fill(block, 13);
      bench.fill(block + 4, 13);
    end
    bench.fence_all();
    wait_quiet();

    // core 2 stops returning credits and the gather stalls until it is dropped
    base = bench.gather_serial + 1;
    bench.gather(8, 0, 4, 6);
    wait_gather_line(base, 40);
    bench.core_stuck[2] = 1'b1;
    start = bench.cycle;
    while (bench.cycle - bench.last_line_cycle < 60 && bench.cycle - start < STALL_CYCLES)
      @(posedge kv_clk);
    if (bench.current_count > 40 + 16)
      bench.fail($sformatf("core 2 took %0d lines on 16 credits", bench.current_count - 40));
    bench.register_write(CORE_ENABLE, 8'hFB);
    wait_quiet();

    // its credits still count while it is out, up to credit_init
    bench.core_stuck[2] = 1'b0;
    wait_quiet();
    check_error();

    // adding it back waits for the gather in flight
    bench.credit_delay[0] = 20;
    bench.gather(8, 0, 2, 6);
    bench.register_write(CORE_ENABLE, 8'hFF);
    bench.gather(8, 2, 2, 6);
    wait_quiet();

    // the upper cores out, and one of them returning nothing
    bench.credit_delay[0] = 3;
    bench.register_write(CORE_ENABLE, 8'h0F);
    bench.core_stuck[6] = 1'b1;
    bench.gather(8, 0, 4, 6);
    wait_quiet();
    bench.core_stuck[6] = 1'b0;

    // no core enabled: lines at full rate with no credit returned
    bench.register_write(CORE_ENABLE, 8'h00);
    for (int core = 0; core < CORES; core++)
      bench.core_stuck[core] = 1'b1;
    base = bench.gather_serial + 1;
    bench.gather(8, 1, 2, 6);
    wait_quiet();
    if (bench.last_line_cycle - bench.first_line_cycle[base] > 127 + 8)
      bench.fail($sformatf("128 lines took %0d cycles with no core enabled", bench.last_line_cycle - bench.first_line_cycle[base] + 1));
    for (int core = 0; core < CORES; core++)
      bench.core_stuck[core] = 1'b0;
    bench.register_write(CORE_ENABLE, 8'hFF);
    bench.gather(8, 3, 1, 6);
    wait_quiet();
    check_error();
  endtask

  // resets in mid-traffic and the first cycles after them
  task automatic run_reset();
    int unsigned base;
    logic [255:0] header_like;
    start_run(16);
    bench.set_credits(2, 0);
    for (int block = 0; block < 4; block++) begin
      bench.map(9, block, bench.entry_of(4, block, 14, block + 4, 14));
      bench.fill(block, 14);
      bench.fill(block + 4, 14);
    end
    bench.fence_all();
    wait_quiet();

    // reset in mid-gather with full cores (R7)
    // The cores return the credits of the lines they held, which a credit_init of 0 drops with
    // kv_error. The credit_init write follows the last of them while it is still in the credit registers.
    bench.set_credits(30, 0);
    base = bench.gather_serial + 1;
    bench.gather(9, 0, 4, 4);
    wait_gather_line(base, 100);
    bench.stale_credits = 1'b1;
    apply_reset(5);
    bench.stale_credits = 1'b0;
    bench.restart_counts();
    bench.set_credits(2, 0);
    while (!bench.credits_home())
      @(posedge kv_clk);
    bench.register_write(CREDIT_INIT, 16);
    bench.map(9, 0, bench.entry_of(4, 0, 14, 4, 14));
    bench.gather(9, 0, 1, 4);
    wait_quiet();
    check_error();
    clear_error();

    // reset in a refill (R6), whose remaining beats look like headers and must be dropped
    header_like = bench.random_line();
    header_like[16:0] = {5'd1, 5'd0, 4'd9, 3'd6};
    bench.send_beat(1'b1, {239'd0, 5'd31, 5'd0, 4'd2, 3'd3});
    for (int beat = 0; beat < 32; beat++)
      bench.send_beat(1'b0, header_like);
    while (bench.write_q.size() > 22)
      @(posedge kv_clk);
    apply_reset(3);
    bench.restart_counts();
    bench.send_packet(3, 3, 0, 2);
    bench.register_write(CREDIT_INIT, 16);
    bench.map(9, 1, bench.entry_of(4, 3, 2, 6, 9));
    bench.map(9, 2, bench.entry_of(4, 3, 3, 6, 9));
    bench.fence_all();
    bench.gather(9, 1, 2, 4);
    wait_quiet();
    check_error();

    // reset between edges with both valids high (R5)
    bench.desc_idle_pct = 100;
    bench.write_idle_pct = 100;
    bench.restart_counts();
    bench.map(9, 5, bench.entry_of(4, 2, 1, 2, 2));
    bench.send_packet(2, 1, 0, 2);
    clock(2);
    #(period_ns / 4.0);
    bench.desc_idle_pct = 0;
    bench.write_idle_pct = 0;

    // a fall just after the edge at which both valids rose
    do begin
      @(posedge kv_clk);
      #(period_ns / 4.0);
    end while (!(desc_valid && wr_valid));
    kv_rst_n = 1'b0;
    clock(3);
    #(period_ns / 2.0);
    kv_rst_n = 1'b1;

    // Beats taken at the two edges before the reset acts are lost with the rest, so the
    // sequencer sends them again. The first of each is taken in the first cycle with ready high.
    bench.restart_counts();
    bench.map(9, 5, bench.entry_of(4, 2, 1, 2, 2));
    bench.send_packet(2, 1, 0, 2);
    bench.register_write(CREDIT_INIT, 16);
    bench.fence_all();
    bench.gather(9, 5, 1, 4);
    wait_quiet();
    check_error();

    // five appended tokens after reset read clean (R3)
    apply_reset(2);
    bench.restart_counts();
    bench.register_write(CREDIT_INIT, 16);
    for (int token = 0; token < 5; token++)
      bench.send_packet(7, 3, 2 * token, 2);
    bench.map(9, 7, bench.entry_of(4, 7, 3, 7, 4));
    bench.fence_all();
    bench.gather(9, 7, 1, 4);
    wait_quiet();
    check_error();

    // a short reset at a random phase with everything busy
    bench.set_credits(6, 4);
    for (int block = 0; block < 4; block++)
      bench.map(9, block, bench.entry_of(4, block, 14, block + 4, 14));
    bench.gather(9, 0, 4, 4);
    bench.fill(0, 14);
    clock($urandom_range(400, 200));
    #(period_ns * real'($urandom_range(39, 5)) / 100.0);
    kv_rst_n = 1'b0;

    // the sequencer and the L2 controller start afresh
    clock(1);
    #(period_ns / 2.0);
    bench.desc_q.delete();
    bench.write_q.delete();
    desc_valid = 1'b0;
    wr_valid = 1'b0;
    clock(1);
    #(period_ns / 2.0);
    kv_rst_n = 1'b1;
    bench.restart_counts();
    bench.set_credits(2, 0);
    bench.register_write(CREDIT_INIT, 16);
    bench.map(9, 0, bench.entry_of(4, 0, 14, 4, 14));
    bench.send_packet(0, 14, 0, 32);
    bench.fence_all();
    bench.gather(9, 0, 1, 4);
    wait_quiet();
    check_error();

    // a reset clears every entry and line of every bank
    for (int block = 0; block < 8; block++) begin
      bench.fill(block, 14);
      bench.map(9, block, bench.entry_of(4, block, 14, (block + 4) % 8, 14));
    end
    bench.fence_all();
    bench.gather(9, 0, 8, 4);
    wait_quiet();
    check_error();
    apply_reset(3);
    bench.restart_counts();
    bench.register_write(CREDIT_INIT, 16);
    for (int block = 0; block < 8; block++) begin
      bench.gather(9, block, 1, 4);
      wait_quiet();
      check_error();
      clear_error();
    end
    for (int block = 0; block < 8; block++)
      bench.map(9, block, bench.entry_of(4, block, 14, (block + 4) % 8, 14));
    bench.gather(9, 0, 8, 4);
  endtask

  // traffic generated by the reference model, checked against it as well
  logic [287:0] records [RECORDS];

  task automatic run_mixed();
    string name;
    logic [7:0] kind;
    int unsigned base;
    if (!$value$plusargs("case=%s", name))
      name = "tests/cases/mixed.hex";
    records[0] = '0;
    $readmemh(name, records);
    if (records[0][287:280] != RECORD_DESC) begin
      bench.fail({"no case read from ", name});
      return;
    end
    start_run(0);
    if ($test$plusargs("slow"))
      bench.set_credits(8, 24);
    else
      bench.set_credits(2, 3);
    bench.desc_idle_pct = 15;
    bench.write_idle_pct = 15;
    bench.file_mode = 1'b1;
    base = bench.desc_taken;
    for (int index = 0; index < RECORDS; index++) begin
      kind = records[index][287:280];
      if (kind == RECORD_END)
        break;
      case (kind)
        RECORD_DESC: bench.send_desc(records[index][63:0]);
        RECORD_BEAT: bench.send_beat(records[index][272], records[index][255:0]);
        RECORD_LINE: bench.file_q.push_back({records[index][273], records[index][272], records[index][255:0]});
        RECORD_WAIT: bench.write_wait(base + records[index][31:0], int'(records[index][271:256]));
        RECORD_QUIET: begin
          wait_quiet();
          if (bench.file_q.size() != 0)
            bench.fail($sformatf("%0d lines of the model's case were not sent", bench.file_q.size()));
          if (bench.error_expected != records[index][272])
            bench.fail("the testbench and the model differ on kv_error");
          check_error();
          if (bench.failures > 0)
            return;
        end
        default: begin
          bench.fail($sformatf("record %0d has no kind", index));
          return;
        end
      endcase
    end
  endtask

  // waits with a bound, each reporting what it found when the bound runs out
  task automatic wait_link(int cycles, string what, output bit done);
    int unsigned start = bench.cycle;
    while ((bench.desc_q.size() > 0 || desc_valid) && bench.cycle - start < cycles)
      @(posedge kv_clk);
    done = bench.desc_q.size() == 0 && !desc_valid;
    if (!done)
      bench.fail($sformatf("%s: %0d packets still on the link after %0d cycles, desc_ready %0b", what, bench.desc_q.size(),
                           cycles, desc_ready));
  endtask

  task automatic wait_delivered(int cycles, string what, output bit done);
    int unsigned start = bench.cycle;
    while (bench.expected_q.size() > 0 && bench.cycle - start < cycles)
      @(posedge kv_clk);
    done = bench.expected_q.size() == 0;
    if (!done)
      bench.fail($sformatf("%s: %0d lines of gather %0d not sent after %0d cycles, last line at cycle %0d, desc_ready %0b",
                           what, bench.expected_q.size(), bench.expected_q[0].gather, cycles, bench.last_line_cycle,
                           desc_ready));
  endtask

  task automatic wait_accepted(int unsigned count, int cycles, output bit done);
    int unsigned start = bench.cycle;
    while (bench.desc_taken < count && bench.cycle - start < cycles)
      @(posedge kv_clk);
    done = bench.desc_taken >= count;
  endtask

  task automatic wait_stall(int cycles);
    int unsigned start = bench.cycle;
    while (bench.cycle - bench.last_line_cycle < cycles && bench.cycle - start < STALL_CYCLES)
      @(posedge kv_clk);
  endtask

  // two write packets complete well before the fences that count them
  task automatic run_fence_early();
    int unsigned taken;
    int unsigned start;
    bit done;
    start_run(16);
    bench.set_credits(2, 0);
    bench.map(14, 0, bench.entry_of(3, 1, 4, 2, 4));
    bench.map(14, 1, bench.entry_of(3, 3, 4, 4, 4));
    bench.fill_marked(1, 4);
    bench.fill_marked(3, 4);
    while (bench.write_q.size() > 0 || wr_valid)
      @(posedge kv_clk);
    clock(100);

    // the second packet carries over to the second fence, which must pass at once
    taken = bench.desc_taken;
    bench.fence(1);
    bench.gather(14, 0, 1, 3);
    bench.fence(1);
    bench.gather(14, 1, 1, 3);
    bench.packets_fence_issued = bench.packets_issued;
    wait_accepted(taken + 1, 20, done);
    start = bench.cycle;
    wait_link(200, "fence(1), gather, fence(1), gather after two complete packets", done);
    if (!done)
      $finish;
    $display("four packets through the link in %0d cycles", bench.cycle - start);
    if (bench.cycle - start > 40)
      bench.fail($sformatf("fences with their packets already complete held the link for %0d cycles", bench.cycle - start));
    wait_delivered(400, "gathers behind the fences", done);
    if (!done)
      $finish;
  endtask

  // a gather held on the link across a reset, ahead of the credit_init write
  task automatic run_credit_reset();
    int unsigned base;
    int unsigned taken;
    bit done;
    start_run(16);
    bench.set_credits(6, 0);
    bench.map(15, 0, bench.entry_of(5, 2, 6, 3, 6));
    bench.map(15, 1, bench.entry_of(5, 4, 6, 5, 6));
    wait_quiet();

    // a gather streams while a fence with no packet to count holds the next one on the link
    base = bench.gather_serial + 1;
    taken = bench.desc_taken;
    bench.gather(15, 0, 2, 5);
    bench.fence(1);
    bench.gather(15, 2, 2, 5);
    wait_gather_line(base, 40);
    wait_accepted(taken + 2, 100, done);
    clock(2);
    if (!done || !desc_valid || desc_ready || bench.desc_q.size() != 1) begin
      bench.fail($sformatf("the gather is not held on the link before the reset: desc_valid %0b desc_ready %0b, %0d queued",
                           desc_valid, desc_ready, bench.desc_q.size()));
      $finish;
    end

    // the cores drop the lines of the cut gather and return nothing for them
    apply_reset(3);
    bench.restart_counts();
    taken = bench.desc_taken;
    base = bench.gather_serial + 1;
    bench.register_write(CREDIT_INIT, 16);
    wait_accepted(taken + 1, 400, done);
    if (!done || bench.gather_serial != base) begin
      bench.fail("the held gather was not the first packet accepted after the reset");
      $finish;
    end
    $display("held gather accepted %0d cycles after reset, at cycle %0d", bench.cycle - bench.release_cycle, bench.cycle);
    wait_link(100, "credit_init write behind a gather with credit_init at 0", done);
    if (done)
      $display("credit_init write accepted at cycle %0d", bench.cycle);
    wait_delivered(600, "gather accepted before the first credit_init write", done);
    if (!done)
      $finish;
    check_error();
    clear_error();
  endtask

  // K and V pages in one bank, read under credit stalls that hold the bank busy in mid-page
  task automatic run_same_bank();
    int unsigned base;
    int patterns [6][3] = '{'{4, 4, 0}, '{4, 9, 0}, '{4, 15, 4}, '{2, 3, 0}, '{2, 7, 2}, '{3, 5, 1}};
    start_run(16);
    bench.set_credits(2, 0);
    bench.map(10, 0, bench.entry_of(1, 3, 5, 3, 9));
    bench.map(10, 1, bench.entry_of(1, 3, 6, 3, 10));
    bench.fill_marked(3, 5);
    bench.fill_marked(3, 9);
    bench.fill_marked(3, 6);
    bench.fill_marked(3, 10);
    bench.fence_all();
    wait_quiet();

    // credit_init, credit delay and spread
    foreach (patterns[number]) begin
      bench.set_credits(patterns[number][1], patterns[number][2]);
      bench.register_write(CREDIT_INIT, patterns[number][0]);
      bench.gather(10, number % 2, 1, 1);
      wait_quiet();
    end

    // one core late while the others keep up
    bench.set_credits(2, 0);
    bench.credit_delay[5] = 11;
    bench.register_write(CREDIT_INIT, 4);
    bench.gather(10, 0, 2, 1);
    wait_quiet();

    // every credit held for a while at points across the K pages and their ends
    bench.set_credits(3, 0);
    bench.register_write(CREDIT_INIT, 4);
    base = bench.gather_serial + 1;
    bench.gather(10, 0, 2, 1);
    for (int number = 0; number < 8; number++) begin
      wait_gather_line(base, 4 + 8 * number);
      bench.credits_held = 1'b1;
      clock(10 + 3 * number);
      bench.credits_held = 1'b0;
    end
    wait_quiet();
    bench.register_write(CREDIT_INIT, 16);
  endtask

  // A stuck core dropped with gathers queued ahead of the write. We report how many gathers ahead trap the
  // write, and fail only at one and two, which the engine holds.
  task automatic enable_stuck_point(int ahead, output bit accepted, output bit applied, output int unsigned blocked);
    int unsigned base;
    int unsigned taken;
    int unsigned start;
    int unsigned lines;
    start_run(16);
    bench.set_credits(3, 0);
    for (int block = 0; block < 4; block++)
      bench.map(6, block, bench.entry_of(2, block, 7, block + 4, 7));
    bench.fill_marked(0, 7);
    bench.fill_marked(4, 7);
    bench.fence_all();
    wait_quiet();

    base = bench.gather_serial + 1;
    for (int number = 0; number < ahead; number++)
      bench.gather(6, 2 * (number % 2), 2, 2);
    wait_gather_line(base, 8);
    bench.core_stuck[5] = 1'b1;
    wait_stall(40);
    if (bench.current_gather != base || bench.current_count > 16 + 8)
      bench.fail($sformatf("%0d gathers ahead: gather %0d line %0d reached with core 5 stuck", ahead, bench.current_gather,
                           bench.current_count));

    taken = bench.desc_taken + bench.desc_q.size();
    lines = bench.lines_seen;
    start = bench.cycle;
    bench.register_write(CORE_ENABLE, 8'hDF);
    accepted = 1'b0;
    applied = 1'b0;
    blocked = 0;
    while (!applied && bench.cycle - start < 300) begin
      @(posedge kv_clk);
      if (!desc_ready)
        blocked++;
      accepted = bench.desc_taken > taken;
      applied = bench.lines_seen > lines;
    end
    $display("%0d gathers ahead: core_enable write %0s, %0s, desc_ready low on %0d of %0d cycles", ahead,
             accepted ? "accepted" : "not accepted", applied ? "lines resumed" : "no line sent", blocked, bench.cycle - start);
  endtask

  task automatic run_enable_stuck();
    bit accepted;
    bit applied;
    bit done;
    int unsigned blocked;
    int trapped = 0;

    // the gather being sent, and the next one in the engine
    for (int ahead = 1; ahead <= 2; ahead++) begin
      enable_stuck_point(ahead, accepted, applied, blocked);
      if (!accepted || !applied)
        bench.fail($sformatf("core_enable write behind %0d gathers: accepted %0b, lines resumed %0b", ahead, accepted, applied));
      wait_delivered(1200, $sformatf("%0d gathers with core 5 dropped", ahead), done);
      if (!done)
        $finish;
    end

    // more gathers ahead, until the write is no longer accepted
    for (int ahead = 3; ahead <= 8 && trapped == 0; ahead++) begin
      enable_stuck_point(ahead, accepted, applied, blocked);
      if (!accepted)
        trapped = ahead;
      bench.desc_q.delete();
      desc_valid = 1'b0;
    end
    $display("core_enable write not accepted with %0d gathers ahead", trapped);

    // a clean start after the stuck runs
    start_run(16);
    bench.map(6, 0, bench.entry_of(2, 0, 7, 4, 7));
    bench.gather(6, 0, 1, 2);
  endtask

  // Two one-block sequences (blocks 0 and 1 of sequence 0, head 1) in bank 2, frames 0 to 3, with credit_init 8 and
  // every credit returned delay cycles after its line.
  task automatic stuck_core_start(int delay);
    start_run(8);
    bench.set_credits(delay, 0);
    bench.map(0, 0, bench.entry_of(1, 2, 0, 2, 1));
    bench.map(0, 1, bench.entry_of(1, 2, 2, 2, 3));
    for (int frame = 0; frame < 4; frame++)
      bench.fill_marked(2, frame);
    bench.fence_all();
    wait_quiet();
  endtask

  // Gather block 0, and stop a core's credits once the last line is out, so that it keeps the lines it holds.
  task automatic gather_then_stick(int core, output int unsigned base);
    base = bench.gather_serial + 1;
    bench.gather(0, 0, 1, 1);
    wait_gather_line(base, 64);
    bench.core_stuck[core] = 1'b1;
    if (bench.held[core] == 0)
      bench.fail($sformatf("core %0d holds no line when it stops returning credits", core));
  endtask

  // With no gather outstanding, a credit_init rewrite that waits for a stuck core's credits, then 50 cycles later a
  // core_enable write that drops that core and a gather of block 1, both accepted behind the waiting rewrite.
  task automatic rewrite_behind_stuck(int core);
    int unsigned taken = bench.desc_taken;
    bit done;
    bench.register_write(CREDIT_INIT, 8);
    wait_accepted(taken + 1, 50, done);
    if (!done)
      bench.fail("credit_init write not accepted with no gather outstanding");
    clock(50);
    bench.register_write(CORE_ENABLE, ~(8'h01 << core));
    bench.gather(0, 1, 1, 1);
    wait_accepted(taken + 3, 50, done);
    if (!done)
      bench.fail("core_enable write and gather not accepted behind the waiting credit_init write");
  endtask

  // A credit_init rewrite waits at the head for a core that holds lines and has stopped returning credits. The
  // core_enable write behind it must still drop that core, so that the rewrite and the gather behind it complete
  // with the other seven cores.
  task automatic run_credit_init_stuck();
    int unsigned base;
    bit done;
    start_run(8);
    bench.set_credits(4, 0);
    bench.map(0, 0, bench.entry_of(1, 2, 0, 2, 1));
    bench.fill_marked(2, 0);
    bench.fill_marked(2, 1);
    bench.fence_all();
    wait_quiet();

    gather_then_stick(5, base);
    rewrite_behind_stuck(5);
    wait_delivered(3000, "gather behind a credit_init write that waits for stuck core 5", done);
    if (!done)
      $finish;
    else
      $display("credit_init write behind stuck core 5: gather %0d delivered, first line at cycle %0d", base + 1,
               bench.first_line_cycle[base + 1]);
  endtask

  // run_credit_init_stuck's input with the credit_init write in each of the link queue's four entries. The other
  // cores return each credit 150 cycles after its line, so they still hold lines while the core_enable write that
  // drops core 7 enters the link. Each round puts three packets into the queue (the waiting credit_init write, the
  // core_enable write and the gather behind them), while every other packet meets an idle link, so the credit_init
  // write's entry moves by three each round and any four rounds in a row put it in every entry. Eight are run.
  task automatic run_credit_init_wrap();
    int unsigned base;
    bit done;
    stuck_core_start(150);

    for (int round = 0; round < 8; round++) begin
      gather_then_stick(7, base);

      rewrite_behind_stuck(7);
      wait_delivered(3000, $sformatf("round %0d: gather behind a credit_init write that waits for stuck core 7", round),
                     done);
      if (!done)
        $finish;
      $display("round %0d, credit_init write behind stuck core 7: gather %0d delivered, first line at cycle %0d", round,
               base + 1, bench.first_line_cycle[base + 1]);

      // Core 7 recovers. The rewrite loaded its counter while it was out, so each credit it returns is one too many.
      bench.raise_error();
      bench.core_stuck[7] = 1'b0;
      wait_quiet();
      check_error();
      clear_error();
      bench.register_write(CORE_ENABLE, 8'hFF);
      wait_quiet();
    end
  endtask

  // A core_enable write that clears core 7 alone waits behind one that brings core 5 back, both behind a credit_init
  // write that waits for stuck core 7. The register still holds the value without core 5 when the drop is accepted,
  // so the drop is judged against the value that the write ahead of it leaves.
  task automatic run_enable_behind_set();
    int unsigned base;
    int unsigned taken;
    bit done;
    stuck_core_start(4);
    bench.register_write(CORE_ENABLE, 8'hDF);
    bench.fence_all();
    wait_quiet();

    gather_then_stick(7, base);

    // no gather outstanding: both writes are accepted, and the rewrite waits for core 7's credits
    taken = bench.desc_taken;
    bench.register_write(CREDIT_INIT, 8);
    bench.register_write(CORE_ENABLE, 8'hFF);
    wait_accepted(taken + 2, 50, done);
    if (!done)
      bench.fail("credit_init and core_enable writes not accepted with no gather outstanding");
    clock(50);
    bench.register_write(CORE_ENABLE, 8'h7F);
    wait_accepted(taken + 3, 50, done);
    if (!done)
      bench.fail("core_enable write that drops core 7 not accepted");
    clock(1000);
    bench.gather(0, 1, 1, 1);
    wait_accepted(taken + 4, 50, done);
    if (!done)
      bench.fail("gather not accepted behind the core_enable writes");
    wait_delivered(3000, "gather behind a core_enable write that drops core 7 behind one that sets core 5", done);
    if (!done)
      $finish;
    else
      $display("core_enable write dropping core 7 behind one setting core 5: gather %0d delivered, first line at cycle %0d",
               base + 1, bench.first_line_cycle[base + 1]);
  endtask

  // a dropped core drains and comes back, then comes back before it drains
  task automatic run_reenable();
    int unsigned base;
    bit done;
    start_run(16);
    bench.set_credits(3, 0);
    bench.map(7, 0, bench.entry_of(4, 6, 3, 7, 3));
    bench.map(7, 1, bench.entry_of(4, 1, 3, 2, 3));
    bench.fill_marked(6, 3);
    bench.fill_marked(7, 3);
    bench.fill_marked(1, 3);
    bench.fill_marked(2, 3);
    bench.fence_all();
    wait_quiet();

    // core 5 takes 16 lines and returns none
    bench.core_stuck[5] = 1'b1;
    base = bench.gather_serial + 1;
    bench.gather(7, 0, 2, 4);
    wait_gather_line(base, 1);
    wait_stall(40);
    if (bench.current_count != 16)
      bench.fail($sformatf("%0d lines sent with core 5 holding every credit, expected 16", bench.current_count));
    bench.register_write(CORE_ENABLE, 8'hDF);
    wait_delivered(600, "gather with core 5 dropped", done);
    if (!done)
      $finish;

    // it drains while out, up to credit_init and no further, and comes back slow
    bench.core_stuck[5] = 1'b0;
    wait_quiet();
    check_error();
    bench.register_write(CORE_ENABLE, 8'hFF);
    bench.credit_delay[5] = 30;
    bench.gather(7, 0, 2, 4);
    wait_quiet();
    check_error();

    // enabled again while it still holds 16 lines, so each credit it then returns is one too many
    bench.credit_delay[5] = 3;
    bench.core_stuck[5] = 1'b1;
    base = bench.gather_serial + 1;
    bench.gather(7, 1, 1, 4);
    wait_gather_line(base, 1);
    wait_stall(40);
    bench.register_write(CORE_ENABLE, 8'hDF);
    wait_quiet();
    bench.register_write(CORE_ENABLE, 8'hFF);
    wait_link(50, "core_enable write with no gather in flight", done);
    clock(20);
    bench.raise_error();
    bench.core_stuck[5] = 1'b0;
    wait_quiet();
    check_error();
    clear_error();
    bench.gather(7, 0, 2, 4);
  endtask

  // gathers, register writes and refills at once
  task automatic edge_traffic(int round);
    bench.map(3, 0, bench.entry_of(6, 0, 1, 1, 1));
    bench.map(3, 1, bench.entry_of(6, 2, 1, 3, 1));
    bench.gather(3, 0, 2, 6);
    bench.gather(3, 1, 1, 6);
    for (int number = 0; number < 40; number++)
      bench.register_write(8'h42, number);
    bench.fill((round + 4) % 8, 8 + round % 8);
    bench.fill((round + 5) % 8, 8 + round % 8);
  endtask

  task automatic reset_at(int offset_ps, int rise_offset_ps);
    int tries = 0;
    bench.fall_offset_ps = offset_ps;

    // a cycle in which both ports would take a beat at the next edge
    do begin
      @(posedge kv_clk);
      #0.001;
      tries++;
    end while (!(desc_valid && desc_ready && wr_valid && wr_ready) && tries < 400);
    if (tries >= 400) begin
      bench.fail($sformatf("fall at %0d ps: no cycle with both ports valid and ready", offset_ps));
      return;
    end

    // The readies may stay high for the two edges before the reset acts. The bench's port
    // watch fails a ready, or a beat taken, at any edge from the third on.
    #(real'(offset_ps - 1) / 1000.0);
    kv_rst_n = 1'b0;
    #0.001;
    $display("fall %0d ps after an edge at cycle %0d", offset_ps, bench.cycle);
    if (differing_core() >= 0)
      bench.fail($sformatf("core %0d port differs from core 0 after a fall %0d ps into the cycle", differing_core(), offset_ps));

    // both valids stay high through the reset, and the sequencer and the L2 controller start afresh after it
    clock(2);
    #(real'(rise_offset_ps) / 1000.0);
    kv_rst_n = 1'b1;
    $display("rise %0d ps after an edge at cycle %0d", rise_offset_ps, bench.cycle);
    bench.desc_q.delete();
    bench.write_q.delete();
    desc_valid = 1'b0;
    wr_valid = 1'b0;
    bench.restart_counts();
    bench.register_write(CREDIT_INIT, 16);
  endtask

  // Falls and rises swept over the whole period in mid-traffic, the rises in the opposite order. Zero-delay
  // simulation puts even a change 2 ps before an edge cleanly ahead of it, so these runs check the order of
  // events at the ports and say nothing about metastability or the delay of the reset path.
  task automatic run_reset_edge();
    int offsets [12] = '{2, 118, 235, 353, 470, 588, 706, 823, 941, 1058, 1150, 1174};
    int unsigned base;
    start_run(16);
    bench.set_credits(3, 0);
    bench.failure_limit = 40;
    bench.watch_beats = 1'b1;
    foreach (offsets[number]) begin
      base = bench.gather_serial + 1;
      edge_traffic(number);
      wait_first_line(base);
      clock(3 + 7 * number % 20);
      reset_at(offsets[number], offsets[11 - number]);
    end

    // the block works after the last of them
    bench.map(3, 0, bench.entry_of(6, 0, 1, 1, 1));
    bench.fill(0, 1);
    bench.fence_all();
    bench.gather(3, 0, 1, 6);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "traffic": run_traffic();
      "fence": run_fence();
      "table": run_table();
      "ecc": run_ecc();
      "credits": run_credits();
      "enable": run_enable();
      "reset": run_reset();
      "mixed": run_mixed();
      "fence_early": run_fence_early();
      "credit_reset": run_credit_reset();
      "same_bank": run_same_bank();
      "enable_stuck": run_enable_stuck();
      "credit_init_stuck": run_credit_init_stuck();
      "credit_init_wrap": run_credit_init_wrap();
      "enable_behind_set": run_enable_behind_set();
      "reenable": run_reenable();
      "reset_edge": run_reset_edge();
      default: bench.fail({"no run named ", name});
    endcase
  endtask


  // Several runs can share one simulation, named with commas between them, since signoff allows twelve runs.
  // Each starts from its own reset.
  initial begin
    string test;
    string names [$];
    int from = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (int index = 0; index <= test.len(); index++)
      if (index == test.len() || test[index] == ",") begin
        names.push_back(test.substr(from, index - 1));
        from = index + 1;
      end
    foreach (names[index]) begin
      if (index > 0) begin
        wait_quiet();
        check_error();
      end
      run_test(names[index]);
    end
    finish_run();
  end

endmodule

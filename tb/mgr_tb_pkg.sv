package mgr_tb_pkg;

  import mgr_model::*;

  localparam int RING_LATENCY = 18;
  localparam int RING_READY_EDGE = 6;
  localparam int MAX_FRAMES = 16384;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_GROUPS = 512;

  localparam int FRAME_QUEUED = 0;
  localparam int FRAME_SENDING = 1;
  localparam int FRAME_FLIGHT = 2;
  localparam int FRAME_RETURNED = 3;
  localparam int FRAME_CUT = 4;

  localparam int WRITE_QUEUED = 0;
  localparam int WRITE_SENT = 1;
  localparam int WRITE_ACCEPTED = 2;
  localparam int WRITE_CONFIRMED = 3;
  localparam int WRITE_DROPPED = 4;

  localparam int DRAIN_AT_ONCE = 0;
  localparam int DRAIN_RANDOM = 1;
  localparam int DRAIN_LATE = 2;

  typedef struct packed {
    logic [159:0] words;
    int           length;
    int           bank;
    int           opcode;
    int           write_id;
    int           state;
    int           send_sequence;
    logic [1:0]   result;
    logic [31:0]  status;
    int           reset_serial;
  } frame_t;

  typedef struct packed {
    int           bank;
    int           table_number;
    int           row;
    logic [127:0] data;
    int           state;
    bit           no_resend;
    int           frame;
    int           accept_sequence;
  } write_entry_t;

  typedef struct packed {
    longint      enter;
    logic [31:0] word;
    int          frame;
    int          index;
  } flight_t;

  typedef struct packed {
    request_t request;
    longint   not_before;
    int       delay;
  } lane_item_t;

  typedef struct packed {
    logic [127:0] mgid;
    logic [14:0]  pkey;
    logic [127:0] bitmap;
    logic [10:0]  pointer;
    logic [3:0]   group_sl;
    logic         sl_override;
    logic         member;
    logic         valid;
    int           bank;
    int           bucket;
    int           way;
  } group_t;

  class expectation;
    descriptor_t items [$];
    int          write_id;
  endclass

  class request_record;
    request_t     request;
    int           lane;
    int           bank;
    longint       accept_cycle;
    longint       first_cycle;
    longint       last_cycle;
    expectation   alternatives [$];
    descriptor_t  seen [$];
    int           touched [$];
    logic [127:0] flex_ports;
    bit           started;
    bit           done;
    bit           lost;
  endclass

  class mgr_bench;

    // block signals as sampled at the last edge, and the values to drive next

    logic [1:0]   req_valid;
    logic [1:0]   req_ready;
    logic [1:0]   desc_valid;
    descriptor_t  lane_sample [2];
    logic         desc_credit_init;
    logic [127:0] link_state;
    logic         ring_in_ready;
    logic         ring_out_valid;
    logic [31:0]  ring_out_data;
    logic         drive_rst_n;
    logic         drive_ring_rst_n;
    logic [127:0] drive_link;
    real          core_period;
    table_model   tables;
    event         core_tick;
    event         ring_tick;

    function new();
      clear_state();
    endfunction

    function real now_ns();
      return real'(cycle) * core_period;
    endfunction

    // run state

    string  test_name;
    longint cycle;
    longint ring_cycle;
    int     errors;
    int     max_errors;
    bit     verbose;

    function void fail(input string message);
      errors++;
      $display("BENCH FAIL %s: %s (core cycle %0d, ring cycle %0d)", test_name, message, cycle,
               ring_cycle);
      if (errors >= max_errors)
        $finish;
    endfunction

    function void note(input string message);
      if (verbose)
        $display("cycle %0d: %s", cycle, message);
    endfunction

    function logic [127:0] random_128();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function int random_below(input int limit);
      return limit <= 1 ? 0 : int'($urandom % limit);
    endfunction

    // reset control, applied by the clocked processes so that every monitor sees one edge

    int     core_reset_request;
    bit     core_reset_on;
    longint core_fall_cycle;
    longint core_rise_cycle;
    bit     ready_pending [2];
    bit     init_pending;
    bit     init_fallen;
    int     reset_serial;
    real    rst_low_since;
    real    rst_high_since;

    int     ring_reset_request;
    bit     ring_reset_on;
    longint ring_fall_cycle;
    longint ring_rise_cycle;
    bit     ring_ready_pending;
    bit     ring_fall_now;

    // port times of the reset edges, in ns
    real    core_edge_time;
    real    ring_edge_time;
    real    rst_n_fell_at;
    real    ring_rst_n_fell_at;
    real    ring_rst_n_rose_at;

    bit           link_update;
    logic [127:0] link_next;

    // ring agent

    frame_t       frames [MAX_FRAMES];
    real          frame_send_time [MAX_FRAMES];
    int           frame_total;
    int           send_queue [$];
    flight_t      in_flight [$];
    int           sending_frame;
    int           sending_index;
    int           send_sequence;
    int           ring_gap_percent;
    int           bank_gap;
    int           status_gap;
    longint       last_command_start [8];
    int           status_outstanding [8];
    longint       last_status_start [8];
    bit           refused_flag [8];
    bit           refused_skip [8];
    bit           known_idle [8];
    int           idle_serial [8];
    int           sent_rows [8][8][256];
    int           first_frame_after_ring_reset;
    int           reset_refusals_checked;
    int           reset_status_checked;
    bit           mark_first_frame;

    write_entry_t writes [MAX_WRITES];
    int           write_total;
    int           unsettled [$];
    int           accepted_count [8];

    logic         ring_next_valid;
    logic [31:0]  ring_next_data;

    function int enqueue_frame(input logic [159:0] words, input int length, input int bank,
                               input int opcode, input int write_id, input bit front);
      int ticket;
      ticket = frame_total;
      if (ticket >= MAX_FRAMES) begin
        fail("bench: too many ring frames");
        return 0;
      end
      frame_total++;
      frames[ticket] = '0;
      frames[ticket].words = words;
      frames[ticket].length = length;
      frames[ticket].bank = bank;
      frames[ticket].opcode = opcode;
      frames[ticket].write_id = write_id;
      frames[ticket].state = FRAME_QUEUED;
      frames[ticket].send_sequence = -1;
      if (front)
        send_queue.push_front(ticket);
      else
        send_queue.push_back(ticket);
      return ticket;
    endfunction

    function int enqueue_write_frame(input int id, input bit front);
      logic [159:0] words;
      words = {writes[id].data, header(OPCODE_WRITE, writes[id].bank, writes[id].table_number, writes[id].row)};
      writes[id].state = WRITE_QUEUED;
      writes[id].frame = enqueue_frame(words, 5, writes[id].bank, 1, id, front);
      return writes[id].frame;
    endfunction

    function int queue_write(input int bank, input int table_number, input int row,
                             input logic [127:0] data, input bit no_resend);
      int id;
      id = write_total;
      if (id >= MAX_WRITES) begin
        fail("bench: too many table writes");
        return 0;
      end
      write_total++;
      writes[id] = '0;
      writes[id].bank = bank;
      writes[id].table_number = table_number;
      writes[id].row = table_row(table_number, row);
      writes[id].data = trim(table_number, data);
      writes[id].no_resend = no_resend;
      writes[id].accept_sequence = -1;
      void'(enqueue_write_frame(id, no_resend));
      unsettled.push_back(id);
      widen_for_write(id);
      return id;
    endfunction

    function int enqueue_status(input int bank, input bit front = 1'b0);
      logic [159:0] words;
      words = '0;
      words[31:0] = header(OPCODE_STATUS, bank, 0, 0);
      words[63:32] = $urandom;
      status_outstanding[bank]++;
      return enqueue_frame(words, 2, bank, 3, -1, front);
    endfunction

    function int enqueue_fence(input int bank);
      logic [159:0] words;
      words = '0;
      words[31:0] = header(OPCODE_FENCE, bank, 0, 0);
      return enqueue_frame(words, 1, bank, 2, -1, 1'b0);
    endfunction

    // one-word frames of unused opcodes, and commands already marked, pass every bank untouched
    function void enqueue_passing_frames();
      logic [159:0] words;
      words = '0;
      words[31:0] = $urandom;
      words[31:28] = 4'd0;
      void'(enqueue_frame(words, 1, 0, 0, -1, 1'b0));
      words[31:0] = $urandom;
      words[31:28] = 4'd4 + 4'($urandom % 12);
      void'(enqueue_frame(words, 1, 0, int'(words[31:28]), -1, 1'b0));
      words = {random_128(), header(OPCODE_WRITE, random_below(8), random_below(8), random_below(256))};
      words[1:0] = 2'(1 + random_below(3));
      void'(enqueue_frame(words, 5, 0, 1, -1, 1'b0));
      words = '0;
      words[31:0] = header(OPCODE_STATUS, random_below(8), 0, 0);
      words[1:0] = 2'd2;
      words[63:32] = $urandom;
      void'(enqueue_frame(words, 2, 0, 3, -1, 1'b0));
    endfunction

    function bit frame_is_command(input int ticket);
      return frames[ticket].words[1:0] == 2'd0 && (frames[ticket].opcode == 1 || frames[ticket].opcode == 2);
    endfunction

    function bit frame_is_status(input int ticket);
      return frames[ticket].words[1:0] == 2'd0 && frames[ticket].opcode == 3;
    endfunction

    function bit frame_eligible(input int ticket);
      int id;
      if (frame_is_command(ticket) && ring_cycle - last_command_start[frames[ticket].bank] < bank_gap)
        return 1'b0;
      id = frames[ticket].write_id;
      if (id >= 0 && sent_rows[writes[id].bank][writes[id].table_number][writes[id].row] > 0)
        return 1'b0;
      return 1'b1;
    endfunction

    function void confirm_writes(input int bank, input int status_sequence);
      int kept [$];
      foreach (unsettled[index]) begin
        int id;
        id = unsettled[index];
        if (writes[id].bank == bank && writes[id].state == WRITE_ACCEPTED &&
            writes[id].accept_sequence < status_sequence) begin
          writes[id].state = WRITE_CONFIRMED;
          accepted_count[bank]--;
          tables.write_row(writes[id].bank, writes[id].table_number, writes[id].row, writes[id].data);
        end else if (writes[id].state != WRITE_CONFIRMED && writes[id].state != WRITE_DROPPED) begin
          kept.push_back(id);
        end
      end
      unsettled = kept;
    endfunction

    function void ring_frame_returned(input int ticket);
      int bank;
      int id;
      bit refuse_expected;
      bank = frames[ticket].bank;
      id = frames[ticket].write_id;
      frames[ticket].state = FRAME_RETURNED;
      refuse_expected = !drive_rst_n && rst_low_since <= frame_send_time[ticket] - 150.0;
      if (refuse_expected && frame_is_command(ticket))
        reset_refusals_checked++;

      if (id >= 0)
        sent_rows[writes[id].bank][writes[id].table_number][writes[id].row]--;

      if (frame_is_command(ticket)) begin
        if (frames[ticket].result == RESULT_REFUSED) begin
          refused_flag[bank] = 1'b1;
          if (known_idle[bank] && idle_serial[bank] == frames[ticket].reset_serial && !refuse_expected)
            fail($sformatf("bank %0d refused a command although it was idle and out of reset", bank));
        end else begin
          known_idle[bank] = 1'b0;
          if (refuse_expected)
            fail($sformatf("bank %0d took a command while its core domain was held in reset", bank));
        end
      end

      if (id >= 0 && frame_is_command(ticket)) begin
        if (frames[ticket].result == RESULT_ACCEPTED) begin
          writes[id].state = WRITE_ACCEPTED;
          writes[id].accept_sequence = frames[ticket].send_sequence;
          accepted_count[bank]++;
        end else if (writes[id].no_resend) begin
          writes[id].state = WRITE_DROPPED;
          for (int index = unsettled.size() - 1; index >= 0; index--)
            if (unsettled[index] == id)
              unsettled.delete(index);
        end else begin
          void'(enqueue_write_frame(id, 1'b1));
        end
      end

      if (frame_is_status(ticket)) begin
        logic [31:0] status;
        status = frames[ticket].status;
        status_outstanding[bank]--;
        if (status[31:3] != 0)
          fail($sformatf("status word %08h of bank %0d has reserved bits set", status, bank));
        if (!refused_skip[bank] && status[2] != refused_flag[bank])
          fail($sformatf("status of bank %0d shows refused %0d, expected %0d", bank, status[2], refused_flag[bank]));
        refused_flag[bank] = 1'b0;
        refused_skip[bank] = 1'b0;
        if (!drive_rst_n && rst_low_since <= frame_send_time[ticket] - 150.0)
          reset_status_checked++;
        if (!drive_rst_n && rst_low_since <= frame_send_time[ticket] - 150.0 && !status[1])
          fail($sformatf("status of bank %0d does not show its core domain in reset", bank));
        if (drive_rst_n && rst_high_since <= frame_send_time[ticket] - 300.0 && status[1])
          fail($sformatf("status of bank %0d shows core reset long after release", bank));
        if (!status[0])
          confirm_writes(bank, frames[ticket].send_sequence);
        known_idle[bank] = !status[0] && !status[1];
        idle_serial[bank] = frames[ticket].reset_serial;
      end
    endfunction

    function void check_ring_word(input flight_t entry, input logic [31:0] word);
      int ticket;
      logic [31:0] sent;
      ticket = entry.frame;
      sent = entry.word;
      if (entry.index == 0) begin
        if (frames[ticket].words[1:0] == 2'd0 && frames[ticket].opcode >= 1 && frames[ticket].opcode <= 3) begin
          if (word[1:0] == 2'd0)
            fail($sformatf("frame header %08h came back untaken", sent));
          else if (word[31:28] != sent[31:28] || word[24:2] != sent[24:2] || word[27:25] != 3'd0 ||
                   (word[1:0] != RESULT_ACCEPTED && word[1:0] != RESULT_REFUSED))
            fail($sformatf("frame header %08h returned as %08h", sent, word));
          if (frames[ticket].opcode == 3 && word[1:0] != RESULT_ACCEPTED)
            fail($sformatf("status frame %08h returned with result %0d", sent, word[1:0]));
          frames[ticket].result = word[1:0];
        end else if (word != sent) begin
          fail($sformatf("passing frame word %08h returned as %08h", sent, word));
        end
      end else if (frame_is_status(ticket)) begin
        frames[ticket].status = word;
      end else if (word != sent) begin
        fail($sformatf("data word %0d of frame %08h sent %08h returned %08h", entry.index,
                       frames[ticket].words[31:0], sent, word));
      end
      if (entry.index == frames[ticket].length - 1)
        ring_frame_returned(ticket);
    endfunction

    function void ring_monitor();
      bit due;
      if (ring_reset_on && ring_cycle >= ring_fall_cycle + 5) begin
        if (ring_in_ready)
          fail("ring_in_ready is high during ring reset");
        if (ring_out_valid)
          fail("ring_out_valid is high during ring reset");
      end
      // The release lies between edge ring_rise_cycle and the next, and each sample shows the
      // value left by the edge before it.
      if (!ring_reset_on && ring_ready_pending) begin
        if (ring_cycle <= ring_rise_cycle + RING_READY_EDGE) begin
          if (ring_in_ready) begin
            fail($sformatf("ring_in_ready rose at ring edge %0d after release, not %0d",
                           ring_cycle - ring_rise_cycle - 1, RING_READY_EDGE));
            ring_ready_pending = 1'b0;
          end
        end else begin
          if (!ring_in_ready)
            fail($sformatf("ring_in_ready still low after ring edge %0d after release", RING_READY_EDGE));
          ring_ready_pending = 1'b0;
        end
      end else if (!ring_reset_on && !ring_in_ready) begin
        fail("ring_in_ready fell outside a ring reset");
      end
      if (ring_reset_on)
        return;

      if (in_flight.size() > 0 && in_flight[0].enter + RING_LATENCY < ring_cycle) begin
        fail($sformatf("ring word %08h entered at ring cycle %0d never returned", in_flight[0].word,
                       in_flight[0].enter));
        void'(in_flight.pop_front());
      end
      due = in_flight.size() > 0 && in_flight[0].enter + RING_LATENCY == ring_cycle;
      if (due) begin
        if (!ring_out_valid)
          fail($sformatf("ring word %08h missing %0d ring cycles after it entered", in_flight[0].word, RING_LATENCY));
        else
          check_ring_word(in_flight[0], ring_out_data);
        void'(in_flight.pop_front());
      end else if (ring_out_valid) begin
        fail($sformatf("unexpected ring word %08h", ring_out_data));
      end
    endfunction

    function void ring_reset_cut();
      int requeue [$];
      in_flight.delete();
      if (sending_frame >= 0) begin
        frames[sending_frame].state = FRAME_FLIGHT;
        sending_frame = -1;
      end
      for (int ticket = 0; ticket < frame_total; ticket++)
        if (frames[ticket].state == FRAME_FLIGHT || frames[ticket].state == FRAME_SENDING) begin
          frames[ticket].state = FRAME_CUT;
          if (frames[ticket].write_id >= 0) begin
            int id;
            id = frames[ticket].write_id;
            sent_rows[writes[id].bank][writes[id].table_number][writes[id].row]--;
          end
        end
      for (int bank = 0; bank < 8; bank++) begin
        status_outstanding[bank] = 0;
        known_idle[bank] = 1'b0;
        refused_skip[bank] = 1'b1;
        refused_flag[bank] = 1'b0;
      end
      for (int kept = 0; kept < send_queue.size(); kept++)
        if (frame_is_status(send_queue[kept]))
          status_outstanding[frames[send_queue[kept]].bank]++;

      // A write that came back accepted is still performed once, so it stays accepted and is
      // confirmed by a later status. One cut in flight may or may not have been taken whole,
      // and is sent again.
      for (int id = 0; id < write_total; id++)
        if (writes[id].state == WRITE_SENT)
          requeue.push_back(id);
      for (int index = requeue.size() - 1; index >= 0; index--)
        void'(enqueue_write_frame(requeue[index], 1'b1));
    endfunction

    function void ring_sender();
      ring_next_valid = 1'b0;
      ring_next_data = $urandom;
      if (ring_reset_on)
        return;

      for (int bank = 0; bank < 8; bank++)
          if (accepted_count[bank] > 0 && status_outstanding[bank] == 0 &&
              ring_cycle - last_status_start[bank] >= status_gap)
            void'(enqueue_status(bank));

      if (sending_frame < 0 && ring_in_ready && send_queue.size() > 0) begin
        for (int index = 0; index < send_queue.size(); index++)
          if (frame_eligible(send_queue[index])) begin
            int ticket;
            ticket = send_queue[index];
            send_queue.delete(index);
            sending_frame = ticket;
            sending_index = 0;
            frames[ticket].state = FRAME_SENDING;
            frames[ticket].send_sequence = send_sequence;
            frames[ticket].reset_serial = reset_serial;
            frame_send_time[ticket] = now_ns();
            send_sequence++;
            if (frame_is_command(ticket))
              last_command_start[frames[ticket].bank] = ring_cycle;
            if (frame_is_status(ticket))
              last_status_start[frames[ticket].bank] = ring_cycle;
            if (frames[ticket].write_id >= 0) begin
              int id;
              id = frames[ticket].write_id;
              writes[id].state = WRITE_SENT;
              sent_rows[writes[id].bank][writes[id].table_number][writes[id].row]++;
            end
            if (mark_first_frame) begin
              first_frame_after_ring_reset = ticket;
              mark_first_frame = 1'b0;
            end
            break;
          end
      end else if (sending_frame >= 0 && sending_index > 0 && random_below(100) < ring_gap_percent) begin
        return;
      end

      if (sending_frame >= 0) begin
        flight_t entry;
        entry.enter = ring_cycle + 1;
        entry.word = frames[sending_frame].words[32 * sending_index +: 32];
        entry.frame = sending_frame;
        entry.index = sending_index;
        in_flight.push_back(entry);
        ring_next_valid = 1'b1;
        ring_next_data = entry.word;
        sending_index++;
        if (sending_index == frames[sending_frame].length) begin
          frames[sending_frame].state = FRAME_FLIGHT;
          sending_frame = -1;
        end
      end
    endfunction

    // requests and their expected descriptors

    request_record records [int];
    lane_item_t    lane_queue [2][$];
    lane_item_t    lane_item [2];
    bit            lane_busy [2];
    bit            lane_loaded [2];
    int            lane_countdown [2];
    int            next_handle;
    int            outstanding;
    int            order_queue [16][$];
    int            bank_open [8];
    longint        accepted_total;
    longint        delivered_total;
    longint        accepted_lane [2];
    longint        first_accept_cycle;
    longint        last_accept_cycle;
    longint        window_from;
    longint        window_to;
    longint        window_accepted;
    longint        window_delivered;
    longint        window_bank_accepted [8];

    logic          drive_valid [2];
    request_t      drive_request [2];

    function int push_request(input int lane, input request_t request, input int delay,
                              input longint not_before);
      lane_item_t item;
      if (next_handle > 65535) begin
        fail("bench: handles exhausted");
        return 0;
      end
      request.handle = 16'(next_handle);
      next_handle++;
      item.request = request;
      item.delay = delay;
      item.not_before = not_before;
      lane_queue[lane].push_back(item);
      return int'(request.handle);
    endfunction

    function bit same_list(input expectation first, input expectation second);
      if (first.items.size() != second.items.size())
        return 1'b0;
      foreach (first.items[index])
        if (first.items[index] != second.items[index])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit same_descriptor(input descriptor_t expected, input descriptor_t got,
                                 input logic [127:0] flex_ports);
      if (flex_ports[expected.port] && !expected.drop && got.drop)
        expected.drop = 1'b1;
      return expected == got;
    endfunction

    // adds one way the request may turn out, if it agrees with what has been seen so far
    function void add_alternative(input request_record record, input int write_id,
                                  input logic [127:0] links);
      expectation alternative;
      alternative = new;
      alternative.write_id = write_id;
      alternative.items = tables.resolve(record.request, links);
      foreach (record.alternatives[index])
        if (same_list(record.alternatives[index], alternative))
          return;
      foreach (record.seen[index])
        if (index >= alternative.items.size() ||
            !same_descriptor(alternative.items[index], record.seen[index], record.flex_ports))
          return;
      record.alternatives.push_back(alternative);
    endfunction

    function write_t write_view(input int id);
      write_t view;
      view.valid = 1'b1;
      view.bank = 3'(writes[id].bank);
      view.table_number = 3'(writes[id].table_number);
      view.row = 8'(writes[id].row);
      view.data = writes[id].data;
      return view;
    endfunction

    // every combination of the writes in flight that touch the request is a possible outcome
    function void add_write_alternatives(input request_record record, input int touching [$]);
      int combinations;
      int alternatives_before;
      if (touching.size() > 3) begin
        fail($sformatf("bench: %0d writes in flight touch request %04h", touching.size(), record.request.handle));
        return;
      end
      combinations = 1 << touching.size();
      alternatives_before = record.alternatives.size();
      for (int subset = 1; subset < combinations; subset++) begin
        tables.overlay.delete();
        for (int index = 0; index < touching.size(); index++)
          if (subset[index])
            tables.overlay.push_back(write_view(touching[index]));
        add_alternative(record, touching[touching.size() - 1], link_state);
      end
      tables.overlay.delete();
      if (record.alternatives.size() > alternatives_before)
        foreach (touching[index])
          record.touched.push_back(touching[index]);
    endfunction

    function bit write_touches(input int id, input request_record record);
      int bank;
      bank = bank_of(record.request.mgid, record.request.pkey);
      if (writes[id].bank != bank)
        return 1'b0;
      if (!tables.write_changes(write_view(id)))
        return 1'b0;
      tables.overlay.delete();
      return tables.reads_row(record.request, link_state, writes[id].table_number, writes[id].row);
    endfunction

    function void widen_for_write(input int id);
      foreach (records[handle]) begin
        request_record record;
        record = records[handle];
        if (!record.done && !record.lost && write_touches(id, record)) begin
          int touching [$];
          touching.push_back(id);
          add_write_alternatives(record, touching);
        end
      end
    endfunction

    function void accept_request(input int lane);
      request_record record;
      expectation alternative;
      int unwritten_before;
      int touching [$];
      record = new;
      record.request = lane_item[lane].request;
      record.lane = lane;
      record.bank = bank_of(record.request.mgid, record.request.pkey);

      record.accept_cycle = cycle;
      record.flex_ports = '0;
      unwritten_before = tables.unwritten_reads;

      alternative = new;
      alternative.write_id = -1;
      tables.overlay.delete();
      alternative.items = tables.resolve(record.request, link_state);
      record.alternatives.push_back(alternative);
      foreach (unsettled[index])
        if (write_touches(unsettled[index], record))
          touching.push_back(unsettled[index]);
      if (touching.size() > 0)
        add_write_alternatives(record, touching);
      if (tables.unwritten_reads != unwritten_before)
        fail($sformatf("bench: request %04h reads a table row that was never written", record.request.handle));

      if (records.exists(int'(record.request.handle)))
        fail($sformatf("bench: handle %04h used twice", record.request.handle));
      records[int'(record.request.handle)] = record;
      accepted_total++;
      accepted_lane[lane]++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      if (cycle >= window_from && cycle < window_to) begin
        window_accepted++;
        window_bank_accepted[record.bank]++;
      end
      if (core_reset_on) begin
        record.lost = 1'b1;
      end else begin
        outstanding++;
        order_queue[8 * lane + record.bank].push_back(int'(record.request.handle));
      end
    endfunction

    // egress credits and the VL queues behind them

    int           vl_depth [128];
    int           vl_occupancy [128];
    int           vl_pending [128];
    int           credit_view [128];
    bit           vl_withhold [128];
    bit           vl_hold [128];
    int           vl_limit [128];
    bit           vl_topping [128];
    int           drain_mode;
    int           drain_delay;
    longint       vl_arrivals [128][$];
    int           drain_percent;
    bit           credit_checks;
    bit           announce_due;
    logic [127:0] returns_driven;
    logic [127:0] returns_next;

    function void egress_arrival(input descriptor_t got);
      int port;
      port = int'(got.port);
      if (credit_checks && credit_view[port] < 1)
        fail($sformatf("copy to port %0d sent without an egress credit: %s", port, describe(got)));
      credit_view[port]--;
      vl_occupancy[port]++;
      vl_arrivals[port].push_back(cycle);
      if (vl_occupancy[port] > vl_depth[port])
        fail($sformatf("VL queue of port %0d overflows (depth %0d)", port, vl_depth[port]));
    endfunction

    // A port with a credit limit returns only the slot drained in this cycle, and only while the
    // block holds fewer credits than the limit. The other free slots are kept back, except that a
    // new limit is first topped up from them.
    function void egress_step();
      bit init_now;
      bit drained [128];
      init_now = core_reset_on || desc_credit_init;
      for (int port = 0; port < 128; port++)
        if (returns_driven[port] && !init_now)
          credit_view[port]++;

      if (init_now) begin
        announce_due = 1'b1;
        if (!core_reset_on || cycle >= core_fall_cycle + 6) begin
          credit_checks = 1'b1;
          for (int port = 0; port < 128; port++) begin
            credit_view[port] = 0;
            vl_pending[port] = 0;
          end
        end
      end else if (announce_due) begin
        announce_due = 1'b0;
        for (int port = 0; port < 128; port++)
          vl_pending[port] = vl_depth[port] - vl_occupancy[port];
      end

      for (int port = 0; port < 128; port++) begin
        drained[port] = 1'b0;
        if (vl_occupancy[port] > 0 && !vl_hold[port] &&
            (drain_mode == DRAIN_AT_ONCE || (drain_mode == DRAIN_RANDOM && random_below(100) < drain_percent) ||
             (drain_mode == DRAIN_LATE && cycle >= vl_arrivals[port][0] + drain_delay))) begin
          vl_occupancy[port]--;
          void'(vl_arrivals[port].pop_front());
          drained[port] = 1'b1;
          if (!init_now && !announce_due)
            vl_pending[port]++;
        end
      end

      returns_next = '0;
      for (int port = 0; port < 128; port++)
        if (!init_now && !announce_due && vl_pending[port] > 0 && !vl_withhold[port] &&
            (vl_limit[port] > 63 ||
             ((drained[port] || vl_topping[port]) && credit_view[port] < vl_limit[port]))) begin
          returns_next[port] = 1'b1;
          vl_pending[port]--;
        end
      for (int port = 0; port < 128; port++)
        if (credit_view[port] + int'(returns_next[port]) >= vl_limit[port] || vl_pending[port] == 0)
          vl_topping[port] = 1'b0;

      // returns during reset must be ignored, so random ones are offered there
      if (core_reset_on && cycle >= core_fall_cycle + 5)
        returns_next = random_128();
    endfunction

    // descriptors

    function void take_descriptor(input descriptor_t got, input int lane);
      request_record record;
      expectation kept [$];
      descriptor_t shown;
      bit have_shown;
      bit complete;
      int position;
      int key;
      if (!records.exists(int'(got.handle))) begin
        fail($sformatf("unexpected descriptor on lane %0d: %s", lane, describe(got)));
        return;
      end
      record = records[int'(got.handle)];
      if (record.done) begin
        fail($sformatf("descriptor after the last one of its request on lane %0d: %s", lane, describe(got)));
        return;
      end

      if (!record.started && !record.lost) begin
        key = 8 * record.lane + record.bank;
        if (order_queue[key].size() == 0 || order_queue[key][0] != int'(got.handle))
          fail($sformatf("request %04h of lane %0d answered ahead of request %04h of the same lane and bank %0d",
                         got.handle, record.lane, order_queue[key].size() > 0 ? order_queue[key][0] : 0, record.bank));
        if (bank_open[record.bank] >= 0)
          fail($sformatf("descriptors of requests %04h and %04h interleave in bank %0d", bank_open[record.bank],
                         got.handle, record.bank));
        bank_open[record.bank] = int'(got.handle);
      end
      if (!record.started) begin
        record.started = 1'b1;
        record.first_cycle = cycle;
      end

      position = record.seen.size();
      have_shown = 1'b0;
      foreach (record.alternatives[index]) begin
        if (position < record.alternatives[index].items.size()) begin
          if (!have_shown) begin
            shown = record.alternatives[index].items[position];
            have_shown = 1'b1;
          end
          if (same_descriptor(record.alternatives[index].items[position], got, record.flex_ports))
            kept.push_back(record.alternatives[index]);
        end
      end
      if (kept.size() == 0) begin
        if (have_shown)
          fail($sformatf("wrong descriptor on lane %0d, copy %0d of the request\n    got      %s\n    expected %s",
                         lane, position, describe(got), describe(shown)));
        else
          fail($sformatf("extra descriptor on lane %0d: %s", lane, describe(got)));
      end else begin
        record.alternatives = kept;
      end
      record.seen.push_back(got);

      if (!got.drop)
        egress_arrival(got);
      delivered_total++;
      if (cycle >= window_from && cycle < window_to)
        window_delivered++;

      if (got.last) begin
        complete = 1'b0;
        foreach (record.alternatives[index])
          if (record.alternatives[index].items.size() == position + 1)
            complete = 1'b1;
        if (!complete && kept.size() > 0)
          fail($sformatf("request %04h ended early: %s", got.handle, describe(got)));
        record.done = 1'b1;
        record.last_cycle = cycle;
        if (!record.lost) begin
          outstanding--;
          bank_open[record.bank] = -1;
          key = 8 * record.lane + record.bank;
          foreach (order_queue[key][index])
            if (order_queue[key][index] == int'(got.handle)) begin
              order_queue[key].delete(index);
              break;
            end
        end
      end
    endfunction

    function descriptor_t lane_descriptor(input int lane);
      return lane_sample[lane];
    endfunction

    // two descriptors of one bank can meet in one cycle only at a request boundary, so the one
    // whose request has already started is taken first
    function void take_descriptors();
      descriptor_t first;
      descriptor_t second;
      bit swap;
      if (desc_valid == 2'b01)
        take_descriptor(lane_descriptor(0), 0);
      else if (desc_valid == 2'b10)
        take_descriptor(lane_descriptor(1), 1);
      else if (desc_valid == 2'b11) begin
        first = lane_descriptor(0);
        second = lane_descriptor(1);
        swap = 1'b0;
        if (first.handle == second.handle)
          swap = second.port < first.port;
        else if (records.exists(int'(first.handle)) && records.exists(int'(second.handle)))
          swap = !records[int'(first.handle)].started && records[int'(second.handle)].started;
        if (swap) begin
          take_descriptor(second, 1);
          take_descriptor(first, 0);
        end else begin
          take_descriptor(first, 0);
          take_descriptor(second, 1);
        end
      end
    endfunction

    // core reset

    function void core_reset_begin();
      core_reset_on = 1'b1;
      core_fall_cycle = cycle;
      reset_serial++;
      rst_low_since = now_ns();
      foreach (records[handle])
        if (!records[handle].done && !records[handle].lost) begin
          records[handle].lost = 1'b1;
          outstanding--;
        end
      for (int key = 0; key < 16; key++)
        order_queue[key].delete();
      for (int bank = 0; bank < 8; bank++) begin
        bank_open[bank] = -1;
        known_idle[bank] = 1'b0;
      end
      credit_checks = 1'b0;
      announce_due = 1'b1;
      ready_pending[0] = 1'b0;
      ready_pending[1] = 1'b0;
      init_pending = 1'b0;
    endfunction

    function void core_reset_end();
      core_reset_on = 1'b0;
      core_rise_cycle = cycle;
      rst_high_since = now_ns();
      ready_pending[0] = 1'b1;
      ready_pending[1] = 1'b1;
      init_pending = 1'b1;
      init_fallen = 1'b0;
    endfunction

    function void core_reset_monitor();
      if (core_reset_on && cycle >= core_fall_cycle + 5) begin
        if (req_ready != 2'b00)
          fail("reqN_ready is high during core reset");
        if (desc_valid != 2'b00)
          fail("descN_valid is high during core reset");
        if (!desc_credit_init)
          fail("desc_credit_init is low during core reset");
      end
      if (core_reset_on)
        return;
      for (int lane = 0; lane < 2; lane++)
        if (ready_pending[lane]) begin
          if (req_ready[lane])
            ready_pending[lane] = 1'b0;
          else if (cycle > core_rise_cycle + 17) begin
            fail($sformatf("req%0d_ready did not rise within 16 cycles of release", lane));
            ready_pending[lane] = 1'b0;
          end
        end
      if (init_pending) begin
        if (!desc_credit_init) begin
          init_pending = 1'b0;
          init_fallen = 1'b1;
        end else if (cycle > core_rise_cycle + 17) begin
          fail("desc_credit_init did not fall within 16 cycles of release");
          init_pending = 1'b0;
        end
      end else if (init_fallen && desc_credit_init) begin
        fail("desc_credit_init rose outside a core reset");
        init_fallen = 1'b0;
      end
    endfunction

    // link state changes

    function void apply_link_change();
      logic [127:0] changed;
      changed = link_state ^ link_next;
      foreach (records[handle])
        if (!records[handle].done && !records[handle].lost) begin
          records[handle].flex_ports |= changed;
          add_alternative(records[handle], -1, link_next);
        end
    endfunction

    // lane driver

    function void drive_lanes();
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_busy[lane])
          continue;
        drive_valid[lane] = 1'b0;
        drive_request[lane] = {random_128(), 16'($urandom), 4'($urandom), 7'($urandom), 16'($urandom)};
        if (lane_queue[lane].size() == 0)
          continue;
        if (!lane_loaded[lane]) begin
          lane_countdown[lane] = lane_queue[lane][0].delay;
          lane_loaded[lane] = 1'b1;
        end
        if (lane_countdown[lane] > 0) begin
          lane_countdown[lane]--;
          continue;
        end
        if (cycle < lane_queue[lane][0].not_before)
          continue;
        lane_item[lane] = lane_queue[lane].pop_front();
        lane_loaded[lane] = 1'b0;
        lane_busy[lane] = 1'b1;
        drive_valid[lane] = 1'b1;
        drive_request[lane] = lane_item[lane].request;
      end
    endfunction

    // one rising edge of core_clk, with the block's outputs and inputs as sampled there

    function void core_edge(input logic [1:0] valid_in, input logic [1:0] ready_out, input logic [1:0] desc_valid_out,
                            input descriptor_t lane0, input descriptor_t lane1, input logic init_out,
                            input logic [127:0] link_in);
      req_valid = valid_in;
      req_ready = ready_out;
      desc_valid = desc_valid_out;
      lane_sample[0] = lane0;
      lane_sample[1] = lane1;
      desc_credit_init = init_out;
      link_state = link_in;
      cycle++;
      core_reset_monitor();

      for (int lane = 0; lane < 2; lane++)
        if (req_valid[lane] && req_ready[lane] && lane_busy[lane] && cycle >= 10) begin
          accept_request(lane);
          lane_busy[lane] = 1'b0;
        end

      if (!(core_reset_on && cycle >= core_fall_cycle + 5) && cycle >= 10)
        take_descriptors();
      egress_step();

      if (core_reset_request == 1 && !core_reset_on) begin
        core_reset_begin();
        drive_rst_n = 1'b0;
        core_reset_request = 0;
      end else if (core_reset_request == 2 && core_reset_on) begin
        core_reset_end();
        drive_rst_n = 1'b1;
        core_reset_request = 0;
      end

      // ring reset falling at this core edge
      if (ring_reset_request == 3 && !ring_reset_on) begin
        ring_reset_on = 1'b1;
        ring_fall_cycle = ring_cycle;
        drive_ring_rst_n = 1'b0;
        ring_fall_now = 1'b1;
        ring_reset_cut();
        ring_reset_request = 0;
      end

      if (link_update) begin
        apply_link_change();
        drive_link = link_next;
        link_update = 1'b0;
      end

      drive_lanes();
      returns_driven = returns_next;
    endfunction

    // one rising edge of ring_clk

    function void ring_edge(input logic ready_out, input logic valid_out, input logic [31:0] data_out);
      ring_in_ready = ready_out;
      ring_out_valid = valid_out;
      ring_out_data = data_out;
      ring_cycle++;
      ring_monitor();

      if (ring_reset_request == 1 && !ring_reset_on) begin
        ring_reset_on = 1'b1;
        ring_fall_cycle = ring_cycle;
        drive_ring_rst_n = 1'b0;
        ring_reset_cut();
        ring_reset_request = 0;
      end else if (ring_reset_request == 2 && ring_reset_on) begin
        ring_reset_on = 1'b0;
        ring_rise_cycle = ring_cycle;
        ring_ready_pending = 1'b1;
        mark_first_frame = 1'b1;
        drive_ring_rst_n = 1'b1;
        ring_reset_request = 0;
      end

      ring_sender();
    endfunction

    // groups and the table image that software keeps

    group_t       groups [MAX_GROUPS];
    int           group_total;
    logic [127:0] image [8][8][256];
    bit           image_dirty [8][8][256];
    bit           port_ready [8][128];
    int           list_next [8];
    bit           way_used [8][256][2];

    function void stage(input int bank, input int table_number, input int row, input logic [127:0] data);
      int index;
      index = table_row(table_number, row);
      image[bank][table_number][index] = trim(table_number, data);
      image_dirty[bank][table_number][index] = 1'b1;
    endfunction

    function void stage_status(input int bank, input int bucket, input int way, input logic [14:0] pkey,
                               input logic member, input logic valid);
      logic [127:0] row;
      row = image[bank][TABLE_STATUS][bucket];
      row[17 * way +: 17] = {valid, member, pkey};
      stage(bank, TABLE_STATUS, bucket, row);
    endfunction

    function void stage_pointer(input int bank, input int bucket, input int way, input logic [10:0] pointer,
                                input logic [3:0] group_sl, input logic sl_override);
      logic [127:0] row;
      row = image[bank][TABLE_POINTER][bucket];
      row[16 * way +: 16] = {sl_override, group_sl, pointer};
      stage(bank, TABLE_POINTER, bucket, row);
    endfunction

    function void stage_mlid(input int bank, input int index, input logic [15:0] mlid);
      logic [127:0] row;
      int entry;
      entry = index % LIST_ENTRIES;
      row = image[bank][TABLE_LIST][entry / 8];
      row[16 * (entry % 8) +: 16] = mlid;
      stage(bank, TABLE_LIST, entry / 8, row);
    endfunction

    function logic [15:0] random_mlid();
      return 16'hC000 | 16'($urandom % 16'h3FFF);
    endfunction

    function void stage_port(input int bank, input int port) ;
      logic [127:0] row;
      row = '0;
      row[47:0] = 48'({$urandom, $urandom});
      row[63:48] = 16'h0001 + 16'($urandom % 16'hBFFE);
      stage(bank, TABLE_PORT, port, row);
      port_ready[bank][port] = 1'b1;
    endfunction

    function void ensure_port(input int bank, input int port);
      if (!port_ready[bank][port])
        stage_port(bank, port);
    endfunction

    function void align_list(input int bank);
      list_next[bank] = ((list_next[bank] + 7) / 8) * 8 % LIST_ENTRIES;
    endfunction

    function void stage_group(input int group);
      int count;
      int bank;
      bank = groups[group].bank;
      count = popcount(groups[group].bitmap);
      for (int rank = 0; rank < count; rank++)
        stage_mlid(bank, int'(groups[group].pointer) + rank, random_mlid());
      for (int port = 0; port < 128; port++)
        if (groups[group].bitmap[port])
          ensure_port(bank, port);
      stage(bank, groups[group].way, groups[group].bucket, groups[group].mgid);
      stage(bank, TABLE_BITMAP0 + groups[group].way, groups[group].bucket, groups[group].bitmap);
      stage_status(bank, groups[group].bucket, groups[group].way, groups[group].pkey, groups[group].member,
                   groups[group].valid);
      stage_pointer(bank, groups[group].bucket, groups[group].way, groups[group].pointer, groups[group].group_sl,
                    groups[group].sl_override);
      way_used[bank][groups[group].bucket][groups[group].way] = 1'b1;
    endfunction

    // pointer -1 takes the next free run of the bank's MLID list
    function int new_group(input int bank, input int bucket, input int way, input logic [127:0] bitmap,
                           input int pointer);
      int group;
      int count;
      group = group_total;
      group_total++;
      groups[group] = '0;
      groups[group].pkey = 15'($urandom);
      groups[group].mgid = place_mgid(random_128(), groups[group].pkey, bank, bucket);
      groups[group].bitmap = bitmap;
      groups[group].group_sl = 4'($urandom);
      groups[group].sl_override = random_below(3) == 0;
      groups[group].member = 1'b1;
      groups[group].valid = 1'b1;
      groups[group].bank = bank;
      groups[group].bucket = bucket;
      groups[group].way = way;
      count = popcount(bitmap);
      if (pointer < 0) begin
        groups[group].pointer = 11'(list_next[bank]);
        list_next[bank] = (list_next[bank] + (count > 0 ? count : 1)) % LIST_ENTRIES;
      end else begin
        groups[group].pointer = 11'(pointer);
      end
      stage_group(group);
      return group;
    endfunction

    function int free_bucket(input int bank);
      int bucket;
      for (int attempt = 0; attempt < 1024; attempt++) begin
        bucket = random_below(256);
        if (!way_used[bank][bucket][0] && !way_used[bank][bucket][1])
          return bucket;
      end
      fail("bench: no free bucket");
      return 0;
    endfunction

    // a free bucket whose eight one-bit neighbours are free as well
    function int free_neighbourhood(input int bank);
      int base;
      bit clear;
      for (int attempt = 0; attempt < 1024; attempt++) begin
        base = free_bucket(bank);
        clear = 1'b1;
        for (int bit_index = 0; bit_index < 8; bit_index++)
          if (way_used[bank][base ^ (1 << bit_index)][0] || way_used[bank][base ^ (1 << bit_index)][1])
            clear = 1'b0;
        if (clear)
          return base;
      end
      fail("bench: no free neighbourhood");
      return 0;
    endfunction

    function logic [127:0] one_port(input int port);
      logic [127:0] bitmap;
      bitmap = '0;
      bitmap[port] = 1'b1;
      return bitmap;
    endfunction

    function int single_group(input int bank, input int port);
      return new_group(bank, free_bucket(bank), random_below(2), one_port(port), -1);
    endfunction

    function void commit_image();
      for (int bank = 0; bank < 8; bank++)
        for (int table_number = 0; table_number < 8; table_number++)
          for (int row = 0; row < 256; row++)
            if (image_dirty[bank][table_number][row]) begin
              void'(queue_write(bank, table_number, row, image[bank][table_number][row], 1'b0));
              image_dirty[bank][table_number][row] = 1'b0;
            end
    endfunction

    function int outside_port(input int group);
      int port;
      port = random_below(128);
      for (int step = 0; step < 128; step++)
        if (!groups[group].bitmap[(port + step) % 128])
          return (port + step) % 128;
      return port;
    endfunction

    function request_t group_request(input int group, input int src_port, input logic member_bit,
                                     input logic [3:0] sl);
      request_t request;
      request.mgid = groups[group].mgid;
      request.pkey = {member_bit, groups[group].pkey};
      request.sl = sl;
      request.src_port = 7'(src_port);
      request.handle = '0;
      return request;
    endfunction

    // full member, source port outside the group
    function request_t plain_request(input int group);
      return group_request(group, outside_port(group), 1'b1, 4'($urandom));
    endfunction

    function request_t miss_request();
      request_t request;
      request.mgid = random_128();
      request.pkey = 16'($urandom);
      request.sl = 4'($urandom);
      request.src_port = 7'($urandom);
      request.handle = '0;
      return request;
    endfunction

    function int send(input int lane, input request_t request);
      return push_request(lane, request, 0, 0);
    endfunction

    // waiting

    task wait_cycles(input int count);
      repeat (count) @(core_tick);
    endtask

    task wait_ring_cycles(input int count);
      repeat (count) @(ring_tick);
    endtask

    function bit lanes_empty();
      return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !lane_busy[0] && !lane_busy[1];
    endfunction

    function void report_outstanding();
      int shown;
      shown = 0;
      foreach (records[handle])
        if (!records[handle].done && !records[handle].lost && shown < 6) begin
          $display("    request %04h lane %0d bank %0d accepted at cycle %0d, %0d descriptors seen, %0d expected",
                   handle, records[handle].lane, records[handle].bank, records[handle].accept_cycle,
                   records[handle].seen.size(), records[handle].alternatives[0].items.size());
          shown++;
        end
    endfunction

    task wait_requests_done(input int limit);
      int waited;
      waited = 0;
      while (!lanes_empty() || outstanding > 0) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d accepted requests unanswered and %0d waiting in lanes after %0d cycles", outstanding,
                         lane_queue[0].size() + lane_queue[1].size() + lane_busy[0] + lane_busy[1], limit));
          report_outstanding();
          return;
        end
      end
    endtask

    task wait_handle_done(input int handle, input int limit);
      int waited;
      waited = 0;
      while (!(records.exists(handle) && records[handle].done)) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("request %04h not answered within %0d cycles", handle, limit));
          return;
        end
      end
    endtask

    task wait_seen(input int handle, input int count, input int limit);
      int waited;
      waited = 0;
      while (!(records.exists(handle) && records[handle].seen.size() >= count)) begin
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("request %04h has not sent %0d descriptors within %0d cycles", handle, count, limit));
          return;
        end
      end
    endtask

    function bit ring_settled();
      if (send_queue.size() > 0 || sending_frame >= 0 || in_flight.size() > 0)
        return 1'b0;
      foreach (unsettled[index])
        if (writes[unsettled[index]].state != WRITE_CONFIRMED && writes[unsettled[index]].state != WRITE_DROPPED)
          return 1'b0;
      return 1'b1;
    endfunction

    task ring_flush(input int limit);
      longint start;
      start = ring_cycle;
      while (!ring_settled()) begin
        @(ring_tick);
        if (ring_cycle - start > limit) begin
          fail($sformatf("table writes not complete after %0d ring cycles", limit));
          return;
        end
      end
    endtask

    task commit_and_flush();
      commit_image();
      ring_flush(20000);
    endtask

    task wait_frame(input int ticket, input int limit);
      longint start;
      start = ring_cycle;
      while (frames[ticket].state != FRAME_RETURNED && frames[ticket].state != FRAME_CUT) begin
        @(ring_tick);
        if (ring_cycle - start > limit) begin
          fail($sformatf("ring frame %08h did not return", frames[ticket].words[31:0]));
          return;
        end
      end
    endtask

    task ring_status(input int bank, output logic [31:0] status);
      int ticket;
      status = '0;
      for (int attempt = 0; attempt < 20; attempt++) begin
        ticket = enqueue_status(bank);
        wait_frame(ticket, 2000);
        if (frames[ticket].state == FRAME_RETURNED) begin
          status = frames[ticket].status;
          return;
        end
      end
      fail($sformatf("no status from bank %0d", bank));
    endtask

    task ring_fence(input int bank);
      int ticket;
      for (int attempt = 0; attempt < 50; attempt++) begin
        ticket = enqueue_fence(bank);
        wait_frame(ticket, 2000);
        if (frames[ticket].state == FRAME_RETURNED && frames[ticket].result == RESULT_ACCEPTED)
          return;
        wait_ring_cycles(10);
      end
      fail($sformatf("bank %0d never took the fence", bank));
    endtask

    task wait_bank_idle(input int bank, input int limit);
      logic [31:0] status;
      longint start;
      start = ring_cycle;
      forever begin
        ring_status(bank, status);
        if (!status[0])
          return;
        if (ring_cycle - start > limit) begin
          fail($sformatf("bank %0d still busy after %0d ring cycles", bank, limit));
          return;
        end
      end
    endtask

    function void vl_configure(input int depth, input int mode, input int percent);
      for (int port = 0; port < 128; port++)
        vl_depth[port] = depth;
      drain_mode = mode;
      drain_percent = percent;
    endfunction

    task drain_all(input int limit);
      int waited;
      bit busy;
      for (int port = 0; port < 128; port++) begin
        vl_hold[port] = 1'b0;
        vl_withhold[port] = 1'b0;
        vl_limit[port] = 64;
        vl_topping[port] = 1'b0;
      end
      drain_mode = DRAIN_AT_ONCE;
      waited = 0;
      forever begin
        busy = announce_due;
        for (int port = 0; port < 128; port++)
          if (vl_occupancy[port] > 0 || vl_pending[port] > 0)
            busy = 1'b1;
        if (!busy)
          break;
        @(core_tick);
        waited++;
        if (waited > limit) begin
          fail("VL queues did not drain");
          return;
        end
      end
      wait_cycles(2);
    endtask

    function void open_window(input int length);
      window_from = cycle + 1;
      window_to = window_from + length;
      window_accepted = 0;
      window_delivered = 0;
      for (int bank = 0; bank < 8; bank++)
        window_bank_accepted[bank] = 0;
    endfunction

    task wait_window();
      while (cycle < window_to)
        @(core_tick);
    endtask

    function int latency_of(input int handle);
      return int'(records[handle].first_cycle - records[handle].accept_cycle) - 1;
    endfunction

    // workload: both lanes every cycle, one copy each, the lanes on disjoint banks

    task test_workload();
      int bank_groups [8][2];
      int bucket;
      real start_ns;
      real lookups;
      real copies;
      for (int bank = 0; bank < 8; bank++) begin
        bucket = free_bucket(bank);
        for (int way = 0; way < 2; way++)
          bank_groups[bank][way] = new_group(bank, bucket, way, one_port(16 * bank + 8 * way + random_below(8)), -1);
      end
      commit_and_flush();
      wait_cycles(20);

      for (int index = 0; index < 2900; index++)
        for (int lane = 0; lane < 2; lane++)
          void'(send(lane, plain_request(bank_groups[2 * (index % 4) + lane][random_below(2)])));
      while (first_accept_cycle < 0)
        @(core_tick);
      wait_cycles(200);
      open_window(2500);
      start_ns = now_ns();
      wait_window();
      lookups = real'(window_accepted) / 2500.0;
      copies = real'(window_delivered) / 2500.0;
      $display("FIGURE lookups_per_cycle %0.3f", lookups);
      $display("FIGURE copies_per_cycle %0.3f", copies);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", now_ns());
      wait_requests_done(4000);
    endtask

    // random traffic over every programmed group

    task test_random();
      int bank_ports [8][10];
      int group_list [$];
      int group;
      int bucket;
      int live;
      int roll;
      logic [127:0] bitmap;
      logic [127:0] down;
      request_t request;
      down = '0;
      for (int bank = 0; bank < 8; bank++) begin
        int start;
        start = random_below(128);
        for (int index = 0; index < 10; index++)
          bank_ports[bank][index] = (start + 13 * index) % 128;
        down[bank_ports[bank][random_below(10)]] = 1'b1;
      end
      link_next = ~down;
      link_update = 1'b1;

      for (int bank = 0; bank < 8; bank++) begin
        for (int pair = 0; pair < 2; pair++) begin
          bucket = free_bucket(bank);
          for (int way = 0; way < 2; way++) begin
            bitmap = '0;
            for (int member = 0; member < 1 + random_below(5); member++)
              bitmap[bank_ports[bank][random_below(10)]] = 1'b1;
            group = new_group(bank, bucket, way, bitmap, -1);
            if (random_below(5) == 0) begin
              groups[group].member = 1'b0;
              stage_group(group);
            end
            group_list.push_back(group);
          end
        end

        // a retired way 0 in front of a live way 1 with the same tag
        bucket = free_bucket(bank);
        live = new_group(bank, bucket, 1, one_port(bank_ports[bank][0]), -1);
        stage(bank, TABLE_TAG0, bucket, groups[live].mgid);
        stage_status(bank, bucket, 0, groups[live].pkey, 1'b1, 1'b0);
        stage(bank, TABLE_BITMAP0, bucket, one_port(bank_ports[bank][1]));
        stage_pointer(bank, bucket, 0, groups[live].pointer, 4'd0, 1'b0);
        ensure_port(bank, bank_ports[bank][1]);
        group_list.push_back(live);
      end
      commit_and_flush();
      wait_cycles(20);

      for (int index = 0; index < 1000; index++)
        for (int lane = 0; lane < 2; lane++) begin
          roll = random_below(100);
          group = group_list[random_below(group_list.size())];
          if (roll < 80) begin
            int source;
            source = random_below(128);
            if (random_below(4) == 0)
              for (int port = 0; port < 128; port++)
                if (groups[group].bitmap[(source + port) % 128]) begin
                  source = (source + port) % 128;
                  break;
                end
            request = group_request(group, source, random_below(6) != 0, 4'($urandom));
          end else if (roll < 90) begin
            request = miss_request();
          end else begin
            int flipped;
            flipped = random_below(15);
            request = group_request(group, random_below(128), 1'b1, 4'($urandom));
            request.pkey[flipped] = !request.pkey[flipped];
          end
          void'(push_request(lane, request, random_below(4) == 0 ? 1 + random_below(3) : 0, 0));
        end

      // Every port row of every bank is written behind the traffic, which never reads them. The
      // status polls wait for the end of the traffic, which keeps its random sequence unchanged.
      for (int bank = 0; bank < 8; bank++)
        for (int port = 0; port < 128; port++)
          ensure_port(bank, port);
      status_gap = 1 << 30;
      commit_image();
      wait_requests_done(40000);
      $display("FIGURE random_lookups_per_cycle %0.3f",
               real'(accepted_total) / real'(last_accept_cycle - first_accept_cycle + 1));
      status_gap = 8;

      stage_dense_groups();
      commit_and_flush();
      wait_cycles(20);
      drain_mode = DRAIN_AT_ONCE;
      pair_sweep();

      // credits held back from here on, so that each port holds at most one when the sweep starts
      drain_mode = DRAIN_LATE;
      drain_delay = 3;
      for (int port = 0; port < 128; port++)
        vl_limit[port] = 1 + random_below(3);
      dense_traffic(3);
      for (int port = 0; port < 128; port++)
        vl_limit[port] = 1;
      dense_traffic(3);
      for (int limit = 1; limit <= 3; limit++) begin
        for (int port = 0; port < 128; port++) begin
          vl_limit[port] = limit;
          vl_topping[port] = 1'b1;
        end
        credit_sweep(limit % 2 == 0);
      end

      // one uncontended walk per bank, one copy in every cycle
      drain_all(2000);
      for (int bank = 0; bank < 8; bank++)
        full_walk(bank);
    endtask

    task full_walk(input int bank);
      int handle;
      longint span;
      handle = send(bank % 2, group_request(full_group[bank], random_below(128), 1'b1, 4'($urandom)));
      wait_handle_done(handle, 300);
      span = records[handle].last_cycle - records[handle].first_cycle + 1;
      if (latency_of(handle) != 12 || span != 127)
        fail($sformatf("walk of 127 copies in bank %0d started after %0d cycles and took %0d", bank,
                       latency_of(handle), span));
    endtask

    // dense bitmaps over every port of every bank

    int full_group [8];
    int dense_groups [$];

    function logic [127:0] random_bitmap(input int percent);
      logic [127:0] bitmap;
      bitmap = '0;
      for (int port = 0; port < 128; port++)
        bitmap[port] = random_below(100) < percent;
      if (bitmap == '0)
        bitmap[random_below(128)] = 1'b1;
      return bitmap;
    endfunction

    // the groups of a bank take their pointers from one run of 17 list rows, so their entries
    // overlap and the run may wrap past entry 2047
    function void stage_dense_groups();
      int bucket;
      int window;
      for (int bank = 0; bank < 8; bank++) begin
        window = 8 * random_below(256);
        bucket = free_bucket(bank);
        full_group[bank] = new_group(bank, bucket, 0, '1, window + random_below(8));
        dense_groups.push_back(new_group(bank, bucket, 1, random_bitmap(10 + random_below(80)),
                                         window + random_below(8)));
        bucket = free_bucket(bank);
        for (int way = 0; way < 2; way++)
          dense_groups.push_back(new_group(bank, bucket, way, random_bitmap(10 + random_below(80)),
                                           window + random_below(8)));
      end
    endfunction

    task dense_traffic(input int bursts);
      int group;
      int source;
      for (int burst = 0; burst < bursts; burst++) begin
        link_next = '1;
        for (int index = random_below(6); index > 0; index--)
          link_next[random_below(128)] = 1'b0;
        link_update = 1'b1;
        for (int index = 0; index < 8; index++)
          for (int lane = 0; lane < 2; lane++) begin
            group = index < 2 ? full_group[random_below(8)] : dense_groups[random_below(dense_groups.size())];
            source = random_below(128);
            void'(push_request(lane, group_request(group, source, 1'b1, 4'($urandom)), random_below(3), 0));
          end
        wait_requests_done(6000);
      end
    endtask

    // only two neighbouring links up, so that every full group ends its walk on each pair of ports
    task pair_sweep();
      for (int port = 0; port < 127; port++) begin
        link_next = '0;
        link_next[port] = 1'b1;
        link_next[port + 1] = 1'b1;
        link_update = 1'b1;
        for (int bank = 0; bank < 8; bank++)
          void'(send(bank % 2, group_request(full_group[bank], (port + 64) % 128, 1'b1, 4'($urandom))));
        wait_requests_done(1000);
      end
      link_next = '1;
      link_update = 1'b1;
      wait_cycles(4);
    endtask

    // Four banks meet on each port while it holds few credits, and the queue drains three cycles
    // after each arrival, so a copy sent early is seen before its credit returns.
    task credit_sweep(input bit swap);
      for (int port = 0; port < 64; port++) begin
        link_next = '0;
        link_next[port] = 1'b1;
        link_next[port + 64] = 1'b1;
        link_update = 1'b1;
        for (int bank = 0; bank < 8; bank++)
          void'(send(bank % 2, group_request(full_group[bank], (bank < 4) != swap ? port + 64 : port, 1'b1,
                                             4'($urandom))));
        wait_requests_done(1000);
      end
      link_next = '1;
      link_update = 1'b1;
      wait_cycles(4);
    endtask

    // latency: one request at a time to each bank from each lane

    task test_latency();
      int bank_group [8];
      int worst [8];
      int overall;
      int handle;
      int latency;
      for (int bank = 0; bank < 8; bank++)
        bank_group[bank] = single_group(bank, 8 * bank + 3);
      commit_and_flush();
      wait_cycles(40);

      overall = 0;
      for (int bank = 0; bank < 8; bank++) begin
        worst[bank] = 0;
        for (int lane = 0; lane < 2; lane++)
          for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
            wait_cycles(30);
            handle = send(lane, plain_request(bank_group[bank]));
            wait_handle_done(handle, 200);
            latency = latency_of(handle);
            note($sformatf("bank %0d lane %0d latency %0d", bank, lane, latency));
            if (latency != 12)
              fail($sformatf("first copy from bank %0d on lane %0d after %0d cycles, not 12", bank, lane, latency));
            if (latency > worst[bank])
              worst[bank] = latency;
          end
        $display("FIGURE first_copy_latency_bank%0d %0d", bank, worst[bank]);
        if (worst[bank] > overall)
          overall = worst[bank];
      end
      $display("FIGURE first_copy_latency %0d", overall);
    endtask

    // group cases

    function void expect_ports(input int handle, input logic [127:0] ports, input bit drop);
      request_record record;
      logic [127:0] seen;
      record = records[handle];
      seen = '0;
      foreach (record.seen[index])
        if (!record.seen[index].drop)
          seen[record.seen[index].port] = 1'b1;
      if (seen != ports || (drop != (record.seen.size() == 1 && record.seen[0].drop)))
        fail($sformatf("bench model: request %04h gave ports %032h drop %0d, the case needs %032h drop %0d",
                       handle, seen, record.seen[0].drop, ports, drop));
    endfunction

    task directed(input int lane, input request_t request, input logic [127:0] ports, input bit drop);
      int handle;
      handle = send(lane, request);
      wait_handle_done(handle, 400);
      expect_ports(handle, ports, drop);
    endtask

    task test_groups();
      int big;
      int background [8];
      int both0;
      int both1;
      int retired_live;
      int retired_only;
      int limited;
      int limited_groups [8][2];
      int limited_handles [8][2][2];
      int neighbour_groups [8][9][2];
      int neighbour_handles [8][9][2];
      int base;
      int list_row;
      int group;
      int full;
      int self_only;
      int down_only;
      int masked;
      int override_group;
      int plain_group;
      int bucket;
      int big_handle;
      int after_big;
      int others [$];
      int span;
      logic [127:0] bitmap;
      request_t request;
      link_next = '1;
      link_next[20] = 1'b0;
      link_next[21] = 1'b0;
      link_update = 1'b1;

      big = new_group(6, free_bucket(6), 1, '1, 1990);
      for (int bank = 0; bank < 8; bank++)
        if (bank != 6)
          background[bank] = single_group(bank, 100 + bank);

      bucket = free_bucket(1);
      bitmap = one_port(40) | one_port(41);
      both0 = new_group(1, bucket, 0, bitmap, -1);
      both1 = new_group(1, bucket, 1, one_port(42), -1);
      groups[both1].mgid = groups[both0].mgid;
      groups[both1].pkey = groups[both0].pkey;
      stage_group(both1);

      bucket = free_bucket(1);
      retired_live = new_group(1, bucket, 1, one_port(43), -1);
      stage(1, TABLE_TAG0, bucket, groups[retired_live].mgid);
      stage_status(1, bucket, 0, groups[retired_live].pkey, 1'b1, 1'b0);
      stage(1, TABLE_BITMAP0, bucket, one_port(44));
      stage_pointer(1, bucket, 0, groups[retired_live].pointer, 4'd0, 1'b0);
      ensure_port(1, 44);

      retired_only = new_group(1, free_bucket(1), 0, one_port(45), -1);
      groups[retired_only].valid = 1'b0;
      stage_group(retired_only);

      bucket = free_bucket(3);
      limited = new_group(3, bucket, 0, one_port(50), -1);
      groups[limited].member = 1'b0;
      stage_group(limited);
      full = new_group(3, bucket, 1, one_port(51), -1);

      self_only = single_group(3, 52);
      bitmap = one_port(20) | one_port(21);
      down_only = new_group(3, free_bucket(3), 0, bitmap, -1);

      bitmap = '0;
      for (int port = 18; port <= 23; port++)
        bitmap[port] = 1'b1;
      masked = new_group(0, free_bucket(0), 0, bitmap, -1);

      override_group = single_group(2, 60);
      groups[override_group].sl_override = 1'b1;
      groups[override_group].group_sl = 4'd11;
      stage_group(override_group);
      plain_group = single_group(2, 61);
      groups[plain_group].sl_override = 1'b0;
      stage_group(plain_group);

      // limited members, both ways of one bucket per bank
      // list runs start at 1024, since the large group's run in bank 6 wraps over entries 0 to 69
      for (int bank = 0; bank < 8; bank++) begin
        bucket = free_bucket(bank);
        for (int way = 0; way < 2; way++) begin
          limited_groups[bank][way] = new_group(bank, bucket, way, one_port(70 + 2 * bank + way), 1024 + way);
          groups[limited_groups[bank][way]].member = 1'b0;
          stage_group(limited_groups[bank][way]);
        end
      end

      // one-bit row neighbours, both ways of each bucket, in every bank
      // each group has its own key, port, list entry and MLID, so a row read at a neighbour's address
      // misses or changes the descriptor
      // list rows sit around 48, clear of rows 0 to 8, 128 and 248 to 255 that the groups above use
      for (int bank = 0; bank < 8; bank++) begin
        base = free_neighbourhood(bank);
        for (int index = 0; index < 9; index++) begin
          bucket = index == 0 ? base : base ^ (1 << (index - 1));
          list_row = 48 ^ base ^ bucket;
          for (int way = 0; way < 2; way++) begin
            group = new_group(bank, bucket, way, one_port(24 + 2 * index + way), 8 * list_row + way);
            groups[group].pkey[4:0] = 5'(2 * index + way);
            groups[group].mgid = place_mgid(groups[group].mgid, groups[group].pkey, bank, bucket);
            stage_group(group);
            stage_mlid(bank, 8 * list_row + way, 16'hC000 | 16'(2 * bucket + way));
            neighbour_groups[bank][index][way] = group;
          end
        end
      end
      commit_and_flush();
      wait_cycles(20);

      // match rules
      directed(0, plain_request(both0), one_port(40) | one_port(41), 1'b0);
      directed(1, plain_request(retired_live), one_port(43), 1'b0);
      directed(0, plain_request(retired_only), '0, 1'b1);
      directed(1, group_request(limited, 0, 1'b0, 4'd3), '0, 1'b1);
      directed(0, group_request(limited, 0, 1'b1, 4'd3), one_port(50), 1'b0);
      directed(1, group_request(full, 0, 1'b0, 4'd3), one_port(51), 1'b0);
      request = plain_request(full);
      request.pkey[3] ^= 1'b1;
      directed(0, request, '0, 1'b1);
      directed(1, miss_request(), '0, 1'b1);

      // limited and full member keys in every bank and way
      for (int bank = 0; bank < 8; bank++)
        for (int way = 0; way < 2; way++)
          for (int member_bit = 0; member_bit < 2; member_bit++)
            limited_handles[bank][way][member_bit] =
                send(way, group_request(limited_groups[bank][way], 0, 1'(member_bit), 4'd5));
      wait_requests_done(400);
      for (int bank = 0; bank < 8; bank++)
        for (int way = 0; way < 2; way++) begin
          expect_ports(limited_handles[bank][way][0], '0, 1'b1);
          expect_ports(limited_handles[bank][way][1], groups[limited_groups[bank][way]].bitmap, 1'b0);
        end

      // row neighbours
      for (int bank = 0; bank < 8; bank++)
        for (int index = 0; index < 9; index++)
          for (int way = 0; way < 2; way++)
            neighbour_handles[bank][index][way] = send(way, plain_request(neighbour_groups[bank][index][way]));
      wait_requests_done(2000);
      for (int bank = 0; bank < 8; bank++)
        for (int index = 0; index < 9; index++)
          for (int way = 0; way < 2; way++)
            expect_ports(neighbour_handles[bank][index][way], groups[neighbour_groups[bank][index][way]].bitmap,
                         1'b0);

      // masking
      directed(0, group_request(self_only, 52, 1'b1, 4'd1), '0, 1'b1);
      directed(1, group_request(down_only, 0, 1'b1, 4'd1), '0, 1'b1);
      bitmap = one_port(18) | one_port(19) | one_port(23);
      directed(0, group_request(masked, 22, 1'b1, 4'd7), bitmap, 1'b0);

      // group SL against request SL
      for (int sl = 0; sl < 16; sl += 5) begin
        directed(0, group_request(override_group, 0, 1'b1, 4'(sl)), one_port(60), 1'b0);
        directed(1, group_request(plain_group, 0, 1'b1, 4'(sl)), one_port(61), 1'b0);
      end

      // a 128-member group holds bank 6 while the other banks go on
      big_handle = send(0, group_request(big, 5, 1'b1, 4'd3));
      after_big = send(0, group_request(big, 127, 1'b1, 4'd9));
      wait_seen(big_handle, 1, 100);
      for (int index = 0; index < 70; index++)
        others.push_back(send(1, plain_request(background[(index % 7) < 6 ? index % 7 : 7])));
      wait_requests_done(2000);
      bitmap = '1;
      bitmap[5] = 1'b0;
      bitmap[20] = 1'b0;
      bitmap[21] = 1'b0;
      expect_ports(big_handle, bitmap, 1'b0);
      span = int'(records[big_handle].last_cycle - records[big_handle].first_cycle) + 1;
      $display("FIGURE large_group_walk_cycles %0d", span);
      if (span > 125 + 8)
        fail($sformatf("125 copies of one group took %0d cycles", span));
      foreach (others[index])
        if (records[others[index]].last_cycle >= records[big_handle].last_cycle)
          fail($sformatf("request %04h to another bank waited for the 128-member walk", others[index]));
      if (records[after_big].first_cycle <= records[big_handle].last_cycle)
        fail("the next request of bank 6 started before the walk ended");
    endtask

    // lookup credit loop of the east columns, and an idle bank taking more lookups than its credits

    task test_credit_loop();
      int east [2][2];
      int bucket;
      int idle_group;
      int handle;
      int held [8];
      real rate;
      bucket = free_bucket(3);
      for (int way = 0; way < 2; way++)
        east[0][way] = new_group(3, bucket, way, one_port(24 + way), -1);
      bucket = free_bucket(7);
      for (int way = 0; way < 2; way++)
        east[1][way] = new_group(7, bucket, way, one_port(56 + way), -1);
      idle_group = single_group(0, 90);
      for (int bank = 0; bank < 8; bank++)
        held[bank] = single_group(bank, 121);
      commit_and_flush();
      wait_cycles(20);

      for (int index = 0; index < 1400; index++)
        for (int lane = 0; lane < 2; lane++)
          void'(send(lane, plain_request(east[lane][random_below(2)])));
      while (first_accept_cycle < 0)
        @(core_tick);
      wait_cycles(200);
      open_window(1000);
      wait_window();
      rate = real'(window_accepted) / 1000.0;
      $display("FIGURE east_lookups_per_cycle %0.3f", rate);
      if (window_bank_accepted[3] + window_bank_accepted[7] != window_accepted)
        fail("bench: lookups outside banks 3 and 7");
      if (rate < 1.99)
        fail($sformatf("banks 3 and 7 took %0.3f lookups per cycle, not 2", rate));
      wait_requests_done(5000);

      for (int index = 0; index < 25; index++) begin
        wait_cycles(6);
        handle = send(index % 2, plain_request(idle_group));
        wait_handle_done(handle, 300);
        if (latency_of(handle) != 12)
          fail($sformatf("spaced lookup %0d to idle bank 0 answered after %0d cycles", index, latency_of(handle)));
      end

      // each bank in turn held by a copy without a credit while both lanes keep sending to it
      foreach (held[bank])
        hold_bank(held[bank], 121);
    endtask

    task hold_bank(input int group, input int port);
      int quiet;
      longint accepted_last;
      vl_withhold[port] = 1'b1;
      wait_cycles(4);
      for (int index = 0; index < credit_view[port] + 40; index++)
        void'(send(index % 2, plain_request(group)));
      accepted_last = accepted_total;
      quiet = 0;
      while (quiet < 60) begin
        @(core_tick);
        if (accepted_total != accepted_last) begin
          accepted_last = accepted_total;
          quiet = 0;
        end else begin
          quiet++;
        end
      end
      if (lanes_empty())
        fail($sformatf("bank %0d took every lookup while its copies were held", groups[group].bank));
      vl_withhold[port] = 1'b0;
      wait_requests_done(2000);
    endtask

    // MLID list writes while a 128-copy walk runs in the same bank

    task test_list_write();
      int big;
      int neighbour [6];
      int walks [$];
      int list_writes;
      longint span;
      logic [127:0] bitmap;
      big = new_group(2, free_bucket(2), 0, '1, 0);
      for (int index = 0; index < 6; index++) begin
        bitmap = one_port(10 * index + 3) | one_port(10 * index + 7);
        neighbour[index] = new_group(2, free_bucket(2), random_below(2), bitmap, 800 + 8 * index);
      end
      commit_and_flush();
      wait_cycles(20);

      for (int index = 0; index < 10; index++)
        walks.push_back(send(0, group_request(big, 127, 1'b1, 4'($urandom))));
      wait_seen(walks[0], 20, 200);
      list_writes = write_total;
      for (int round = 0; round < 2; round++) begin
        for (int index = 0; index < 6; index++)
          for (int rank = 0; rank < 2; rank++)
            stage_mlid(2, int'(groups[neighbour[index]].pointer) + rank, random_mlid());
        commit_image();
        ring_flush(4000);
        if (records[walks[walks.size() - 1]].done)
          fail("MLID list writes completed only after the walks ended");
      end
      list_writes = write_total - list_writes;
      wait_requests_done(5000);

      // one copy per cycle, and one cycle more for each list write
      span = records[walks[9]].last_cycle - records[walks[0]].first_cycle + 1;
      if (span != 10 * 127 + list_writes)
        fail($sformatf("ten walks of 127 copies with %0d list writes took %0d cycles", list_writes, span));

      for (int index = 0; index < 6; index++) begin
        void'(send(0, plain_request(neighbour[index])));
        void'(send(1, plain_request(neighbour[index])));
      end
      wait_requests_done(500);
    endtask

    // group update under a fence while a walk is held by one port

    task test_fence();
      int group_a;
      int later;
      int walk;
      int stale;
      int bucket;
      int held_group [8];
      int held [8];
      logic [31:0] status;
      logic [127:0] bitmap;
      request_t old_request;
      bitmap = '0;
      bitmap[113:100] = '1;
      for (int bank = 0; bank < 8; bank++)
        held_group[bank] = new_group(bank, free_bucket(bank), random_below(2), bitmap, -1);
      bucket = free_bucket(5);
      bitmap = '0;
      bitmap[63:0] = '1;
      group_a = new_group(5, bucket, 0, bitmap, 300);
      later = single_group(5, 70);
      commit_and_flush();
      wait_cycles(20);

      old_request = group_request(group_a, 127, 1'b1, 4'd2);
      walk = send(0, old_request);
      wait_seen(walk, 9, 200);
      wait_cycles(60);
      if (records[walk].seen.size() != 9)
        fail($sformatf("%0d copies left although port 9 holds no credit", records[walk].seen.size()));
      void'(send(1, plain_request(later)));

      // invalidate, fence, wait
      groups[group_a].valid = 1'b0;
      stage_status(5, bucket, 0, groups[group_a].pkey, 1'b1, 1'b0);
      commit_and_flush();
      stale = send(1, old_request);
      ring_fence(5);
      for (int poll = 0; poll < 6; poll++) begin
        wait_cycles(150);
        ring_status(5, status);
        if (!status[0])
          fail("fence reported complete while the walk was held");
      end
      if (records[walk].done)
        fail("walk ended while port 9 had no credit");
      vl_withhold[9] = 1'b0;
      wait_bank_idle(5, 3000);

      // the busy-clear status passes the bank at least one ring crossing after the fence ends,
      // which is longer than the descriptor buffer takes to empty with every credit back
      if (!records[walk].done)
        fail("fence completed before the walk's last descriptor");

      // rewrite and validate
      groups[group_a].mgid = place_mgid(random_128(), groups[group_a].pkey, 5, bucket);
      bitmap = '0;
      bitmap[95:64] = '1;
      groups[group_a].bitmap = bitmap;
      stage_group(group_a);
      commit_and_flush();
      groups[group_a].valid = 1'b1;
      stage_status(5, bucket, 0, groups[group_a].pkey, 1'b1, 1'b1);
      commit_and_flush();

      void'(send(0, plain_request(group_a)));
      void'(send(1, plain_request(group_a)));
      void'(send(0, old_request));
      wait_requests_done(2000);
      expect_ports(stale, '0, 1'b1);

      // every bank fenced while idle
      for (int bank = 0; bank < 8; bank++) begin
        ring_fence(bank);
        wait_bank_idle(bank, 400);
      end

      // and again behind a walk that port 100 holds, which has more copies than the buffer has slots
      for (int bank = 0; bank < 8; bank++)
        held[bank] = send(bank % 2, group_request(held_group[bank], 127, 1'b1, 4'($urandom)));
      wait_cycles(60);
      for (int bank = 0; bank < 8; bank++)
        ring_fence(bank);
      wait_cycles(100);
      for (int bank = 0; bank < 8; bank++) begin
        ring_status(bank, status);
        if (!status[0])
          fail($sformatf("bank %0d reported its fence complete while its walk was held", bank));
      end
      vl_withhold[100] = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        wait_bank_idle(bank, 3000);
        if (!records[held[bank]].done)
          fail($sformatf("fence of bank %0d completed before the walk's last descriptor", bank));
      end
    endtask

    // link down while a copy waits for a credit

    task test_link_down();
      int pair;
      int behind [2];
      int elsewhere;
      int handle;
      int waiting [2];
      int passing [$];
      descriptor_t last_seen;
      logic [127:0] bitmap;
      bitmap = one_port(5) | one_port(9);
      pair = new_group(4, free_bucket(4), 0, bitmap, -1);
      behind[0] = single_group(4, 30);
      behind[1] = single_group(4, 31);
      elsewhere = single_group(0, 40);
      commit_and_flush();
      wait_cycles(20);

      handle = send(0, group_request(pair, 0, 1'b1, 4'd6));
      wait_seen(handle, 1, 100);
      wait_cycles(50);
      if (records[handle].seen.size() != 1)
        fail("the copy to port 9 left without a credit");
      waiting[0] = send(1, plain_request(behind[0]));
      waiting[1] = send(1, plain_request(behind[1]));
      for (int index = 0; index < 5; index++)
        passing.push_back(send(1, plain_request(elsewhere)));
      wait_cycles(80);
      foreach (passing[index])
        if (!records.exists(passing[index]) || !records[passing[index]].done)
          fail("bank 0 was held by a copy waiting in bank 4");
      foreach (waiting[index])
        if (records.exists(waiting[index]) && records[waiting[index]].started)
          fail("a later request of bank 4 passed the waiting copy");

      link_next = drive_link;
      link_next[9] = 1'b0;
      link_update = 1'b1;
      wait_handle_done(handle, 40);
      last_seen = records[handle].seen[records[handle].seen.size() - 1];
      if (last_seen.port != 7'd9 || !last_seen.drop || !last_seen.last || last_seen.count != 8'd2)
        fail($sformatf("copy to the port whose link went down: %s", describe(last_seen)));
      wait_requests_done(300);

      // link stays down, so the bank masks it
      handle = send(0, group_request(pair, 0, 1'b1, 4'd6));
      wait_handle_done(handle, 300);
      expect_ports(handle, one_port(5), 1'b0);

      link_next = drive_link;
      link_next[9] = 1'b1;
      link_update = 1'b1;
      wait_cycles(10);
      vl_withhold[9] = 1'b0;
      wait_cycles(30);
      handle = send(1, group_request(pair, 0, 1'b1, 4'd6));
      wait_handle_done(handle, 300);
      expect_ports(handle, bitmap, 1'b0);
    endtask

    // core reset alone

    task measure_capacity(input int group, input int port, output int capacity);
      int credits;
      int quiet;
      longint accepted_before;
      longint accepted_last;
      vl_withhold[port] = 1'b1;
      wait_cycles(4);
      credits = credit_view[port];
      accepted_before = accepted_lane[0];
      for (int index = 0; index < 60; index++)
        void'(send(0, plain_request(group)));
      accepted_last = accepted_before;
      quiet = 0;
      while (quiet < 80) begin
        @(core_tick);
        if (accepted_lane[0] != accepted_last) begin
          accepted_last = accepted_lane[0];
          quiet = 0;
        end else begin
          quiet++;
        end
      end
      capacity = int'(accepted_last - accepted_before) - credits;
      vl_withhold[port] = 1'b0;
      wait_requests_done(3000);
    endtask

    // the lane's oldest request waits for a lookup credit of its bank, so the lane must issue
    // the later requests to another bank around it
    task lane_passes(input int blocked_group, input int port, input int other_group, input int capacity);
      int credits;
      int waiting;
      int passing [$];
      vl_withhold[port] = 1'b1;
      wait_cycles(4);
      credits = credit_view[port];
      waiting = 0;
      for (int index = 0; index < credits + capacity - 3; index++)
        waiting = send(0, plain_request(blocked_group));
      for (int index = 0; index < 3; index++)
        passing.push_back(send(0, plain_request(other_group)));
      foreach (passing[index])
        wait_handle_done(passing[index], 400);
      if (records.exists(waiting) && records[waiting].started)
        fail("bench: the request meant to wait in its lane was answered");
      vl_withhold[port] = 1'b0;
      wait_requests_done(3000);
    endtask

    task egress_probe(input int group, input int depth);
      int extra;
      drain_all(3000);
      wait_cycles(10);
      for (int port = 0; port < 128; port++)
        vl_hold[port] = 1'b1;
      for (int index = 0; index < depth; index++)
        void'(send(0, plain_request(group)));
      wait_requests_done(40 * depth + 200);
      extra = send(0, plain_request(group));
      wait_cycles(150);
      if (records.exists(extra) && records[extra].seen.size() != 0)
        fail("a port took more copies than its VL queue has slots");
      for (int port = 0; port < 128; port++)
        vl_hold[port] = 1'b0;
      wait_handle_done(extra, 400);
    endtask

    task queue_traffic(input int traffic [$], input int count);
      for (int index = 0; index < count; index++)
        for (int lane = 0; lane < 2; lane++)
          void'(push_request(lane, plain_request(traffic[random_below(traffic.size())]), random_below(3), 0));
    endtask

    task stream_round(input int stream [8], input int ports [12], input int round);
      for (int bank = 0; bank < 8; bank++) begin
        groups[stream[bank]].bitmap = one_port(ports[(bank + round) % 12]);
        stage(bank, TABLE_BITMAP0, groups[stream[bank]].bucket, groups[stream[bank]].bitmap);
      end
      commit_image();
    endtask

    task test_core_reset();
      int ports [12];
      int traffic [$];
      int stream [8];
      int probe_group;
      int refusal_group;
      int refusal_write;
      int capacity_group [2];
      int capacity_bank [2];
      int capacity_before [2];
      int capacity_after [2];
      int ticket;
      int every [$];
      logic [127:0] bitmap;
      logic [127:0] pointer_row;
      for (int index = 0; index < 12; index++)
        ports[index] = 9 * index + 4;
      for (int bank = 0; bank < 8; bank++)
        for (int index = 0; index < 2; index++) begin
          bitmap = '0;
          for (int member = 0; member < 1 + random_below(3); member++)
            bitmap[ports[random_below(12)]] = 1'b1;
          traffic.push_back(new_group(bank, free_bucket(bank), random_below(2), bitmap, -1));
        end
      for (int bank = 0; bank < 8; bank++)
        stream[bank] = new_group(bank, free_bucket(bank), 0, one_port(ports[bank]), -1);
      for (int bank = 0; bank < 8; bank++)
        for (int index = 0; index < 12; index++)
          ensure_port(bank, ports[index]);
      refusal_group = single_group(2, ports[0]);
      capacity_bank[0] = 0;
      capacity_bank[1] = 6;
      for (int index = 0; index < 2; index++)
        capacity_group[index] = single_group(capacity_bank[index], 120);
      bitmap = '0;
      for (int index = 0; index < 12; index++)
        bitmap[ports[index]] = 1'b1;
      probe_group = new_group(1, free_bucket(1), 0, bitmap, -1);
      commit_and_flush();
      wait_cycles(20);

      for (int index = 0; index < 2; index++) begin
        measure_capacity(capacity_group[index], 120, capacity_before[index]);
        note($sformatf("bank %0d holds %0d lookups behind a blocked copy", capacity_bank[index],
                       capacity_before[index]));
      end
      lane_passes(capacity_group[0], 120, stream[3], capacity_before[0]);
      drain_mode = DRAIN_RANDOM;

      for (int round = 0; round < 2; round++) begin
        queue_traffic(traffic, 300);
        wait_cycles(150);
        stream_round(stream, ports, 1 + 2 * round);

        // the second reset falls while the write to bank 4, the last on the ring, is being taken,
        // so that the write may be held through the reset
        if (round == 1) begin
          ticket = writes[write_total - 4].frame;
          while (frames[ticket].state == FRAME_QUEUED || frames[ticket].state == FRAME_SENDING)
            @(ring_tick);
          wait_ring_cycles(13);
        end else begin
          wait_ring_cycles(4);
        end
        core_reset_request = 1;
        while (!core_reset_on)
          @(core_tick);
        wait_cycles(220);
        if (round == 0) begin
          pointer_row = image[2][TABLE_POINTER][groups[refusal_group].bucket];
          pointer_row[10:0] ^= 11'd1;
          pointer_row[26:16] ^= 11'd1;
          refusal_write = queue_write(2, TABLE_POINTER, groups[refusal_group].bucket, pointer_row, 1'b1);
          void'(enqueue_status(3, 1'b1));
        end
        stream_round(stream, ports, 2 + 2 * round);
        queue_traffic(traffic, 40);
        wait_cycles(200);
        core_reset_request = 2;
        while (core_reset_on)
          @(core_tick);
        wait_cycles(300);
      end
      wait_requests_done(20000);
      ring_flush(20000);
      if (writes[refusal_write].state != WRITE_DROPPED)
        fail("a write sent to a bank in core reset was not refused");
      if (reset_refusals_checked == 0 || reset_status_checked == 0)
        fail("bench: no command or status frame fell well inside a core reset");
      note($sformatf("%0d commands and %0d status frames checked inside core reset", reset_refusals_checked,
                     reset_status_checked));

      // tables seen by lookups
      foreach (traffic[index])
        every.push_back(traffic[index]);
      foreach (stream[index])
        every.push_back(stream[index]);
      every.push_back(refusal_group);
      every.push_back(probe_group);
      foreach (every[index])
        for (int lane = 0; lane < 2; lane++)
          void'(send(lane, plain_request(every[index])));
      wait_requests_done(3000);

      // every credit counter back to full
      for (int index = 0; index < 2; index++) begin
        measure_capacity(capacity_group[index], 120, capacity_after[index]);
        if (capacity_after[index] != capacity_before[index])
          fail($sformatf("bank %0d holds %0d lookups behind a blocked copy after core reset, %0d before",
                         capacity_bank[index], capacity_after[index], capacity_before[index]));
      end
      egress_probe(probe_group, 6);
    endtask

    // ring reset of a given length, then wait for ring_in_ready

    task ring_reset_pulse(input int cycles);
      ring_reset_request = 1;
      while (!ring_reset_on)
        @(ring_tick);
      wait_ring_cycles(cycles);
      ring_reset_request = 2;
      while (ring_reset_on || ring_ready_pending || !ring_in_ready)
        @(ring_tick);
    endtask

    // ring reset alone

    task test_ring_reset();
      int zero [8];
      int traffic [$];
      int stream [8];
      int ticket;
      longint start;
      logic [127:0] bitmap;
      for (int bank = 0; bank < 8; bank++) begin
        bitmap = one_port(0) | one_port(10 + bank) | one_port(30 + bank);
        zero[bank] = new_group(bank, 0, 0, bitmap, 0);
        list_next[bank] = 8;
        traffic.push_back(zero[bank]);
        traffic.push_back(single_group(bank, 40 + bank));
        align_list(bank);
        stream[bank] = new_group(bank, free_bucket(bank), 0, one_port(50 + bank), -1);
        list_next[bank] += 8;
        ensure_port(bank, 60 + bank);
      end
      commit_and_flush();
      wait_cycles(20);

      queue_traffic(traffic, 900);
      ring_gap_percent = 20;
      for (int round = 0; round < 2; round++) begin
        for (int pass = 0; pass < 2; pass++) begin
          for (int bank = 0; bank < 8; bank++) begin
            groups[stream[bank]].bitmap = one_port((pass == 0 ? 60 : 50) + bank);
            stage(bank, TABLE_BITMAP0, groups[stream[bank]].bucket, groups[stream[bank]].bitmap);
            stage_mlid(bank, int'(groups[stream[bank]].pointer), random_mlid());
          end
          commit_image();
          enqueue_passing_frames();
        end

        start = ring_cycle;
        if (round == 0) begin
          while (!(sending_frame >= 0 && frames[sending_frame].opcode == 1 && sending_index == 2)) begin
            @(ring_tick);
            if (ring_cycle - start > 2000) begin
              fail("bench: no write frame to cut");
              break;
            end
          end
        end else begin
          while (!(sending_frame < 0 && in_flight.size() > 3)) begin
            @(ring_tick);
            if (ring_cycle - start > 2000) begin
              fail("bench: no frames in flight to cut");
              break;
            end
          end
        end
        ring_reset_request = 1;
        while (!ring_reset_on)
          @(ring_tick);
        for (int bank = 0; bank < 8; bank++)
          last_command_start[bank] = -100;
        first_frame_after_ring_reset = -1;
        wait_ring_cycles(20);
        ring_reset_request = 2;
        while (first_frame_after_ring_reset < 0)
          @(ring_tick);
        ticket = first_frame_after_ring_reset;
        wait_frame(ticket, 200);
        if (frames[ticket].state != FRAME_RETURNED || (frames[ticket].opcode >= 1 && frames[ticket].opcode <= 3 &&
            frames[ticket].words[1:0] == 2'd0 && frames[ticket].result != RESULT_ACCEPTED))
          fail($sformatf("frame %08h sent in the first cycle of ring_in_ready was not taken",
                         frames[ticket].words[31:0]));
        ring_flush(20000);
        for (int bank = 0; bank < 8; bank++)
          wait_bank_idle(bank, 400);
      end
      wait_requests_done(20000);
      ring_flush(20000);

      foreach (traffic[index])
        void'(send(index % 2, plain_request(traffic[index])));
      foreach (stream[index])
        void'(send(index % 2, plain_request(stream[index])));
      wait_requests_done(2000);
    endtask

    // write held through a core reset and a ring reset inside it

    // A bitmap write is sent alone, and rst_n falls one ring cycle after its last word reaches the
    // bank's node. The node passes the command to the core side one edge after it holds that word,
    // so the bank's core reset is in place a few core cycles before the command arrives.

    task write_into_core_reset(int bank, int bucket, int group, logic [127:0] bitmap, output int id,
                               output bit taken);
      int ticket;
      longint last_enter;
      groups[group].bitmap = bitmap;
      image[bank][TABLE_BITMAP0][bucket] = bitmap;
      id = queue_write(bank, TABLE_BITMAP0, bucket, bitmap, 1'b1);
      ticket = writes[id].frame;
      while (frames[ticket].state == FRAME_QUEUED || frames[ticket].state == FRAME_SENDING)
        @(ring_tick);
      last_enter = -1;
      foreach (in_flight[index])
        if (in_flight[index].frame == ticket && in_flight[index].index == frames[ticket].length - 1)
          last_enter = in_flight[index].enter;
      if (last_enter < 0)
        fail("bench: the last word of the bitmap write is not on the ring");
      while (ring_cycle < last_enter + 2 * position_of_bank(bank) + 1)
        @(ring_tick);
      core_reset_request = 1;
      wait_frame(ticket, 200);
      taken = frames[ticket].state == FRAME_RETURNED && frames[ticket].result == RESULT_ACCEPTED;
      if (!taken)
        fail($sformatf("bench: bank %0d did not take the bitmap write before its core reset", bank));
    endtask

    // rst_n released 100 cycles on, then the bank idle and a lookup of the group

    task release_held_write(int bank, int group, int id, bit kept);
      logic [31:0] status;
      wait_cycles(100);
      core_reset_request = 2;
      while (core_reset_on)
        @(core_tick);
      wait_cycles(300);
      ring_status(bank, status);
      if (status[0])
        fail($sformatf("bank %0d still busy 300 cycles after its core domain left reset", bank));
      if (kept && writes[id].state != WRITE_CONFIRMED)
        fail("bench: the held bitmap write was not confirmed");
      directed(1, plain_request(group), groups[group].bitmap, 1'b0);
    endtask

    task test_held_write();
      int bank;
      int bucket;
      int group;
      int id;
      bit taken;
      logic [31:0] status;
      bank = random_below(8);
      bucket = free_bucket(bank);
      group = new_group(bank, bucket, 0, one_port(20 + bank), -1);
      ensure_port(bank, 90 + bank);
      commit_and_flush();
      wait_cycles(20);
      directed(0, plain_request(group), one_port(20 + bank), 1'b0);

      // new bitmap, taken just as rst_n falls
      write_into_core_reset(bank, bucket, group, one_port(90 + bank), id, taken);
      if (!taken)
        return;

      // ring reset shortly after the frame is back, well short of a cold reset
      wait_ring_cycles(2);
      ring_reset_pulse(16);
      ring_status(bank, status);
      if (!status[0] || !status[1])
        fail($sformatf("status %08h of bank %0d after the ring reset, with its write held in core reset, not busy and core reset",
                       status, bank));

      release_held_write(bank, group, id, 1'b1);
    endtask

    // 14 one-copy lookups of a group whose port has no credits

    task hold_lookups(int lane, int bank, int group, int port, ref int waiting [$], output bit taken);
      longint accepted_before;
      longint start;
      accepted_before = accepted_total;
      for (int index = 0; index < 14; index++)
        waiting.push_back(send(lane, plain_request(group)));
      start = cycle;
      taken = 1'b1;
      while (accepted_total - accepted_before < 14) begin
        @(core_tick);
        if (cycle - start > 400) begin
          fail($sformatf("bench: bank %0d took %0d of 14 lookups", bank, accepted_total - accepted_before));
          taken = 1'b0;
          return;
        end
      end
      wait_cycles(100);
      foreach (waiting[index])
        if (records[waiting[index]].started)
          fail($sformatf("bench: a copy to port %0d left without a credit", port));
    endtask

    // fence waiting on held lookups through a ring reset, port 33 without credits

    task test_held_fence();
      int bank;
      int bucket;
      int group;
      int pointer;
      int row;
      int id;
      int waiting [$];
      bit taken;
      logic [31:0] status;
      logic [15:0] old_entry;
      logic [15:0] new_entry;
      descriptor_t got;
      bank = random_below(8);
      bucket = free_bucket(bank);
      align_list(bank);
      pointer = list_next[bank] + random_below(8);
      list_next[bank] += 8;
      row = pointer / 8;
      group = new_group(bank, bucket, 0, one_port(33), pointer);
      for (int entry = 0; entry < 8; entry++)
        stage_mlid(bank, 8 * row + entry, random_mlid());
      old_entry = image[bank][TABLE_LIST][row][16 * (pointer % 8) +: 16];
      commit_and_flush();
      wait_cycles(20);

      // ten copies fill the descriptor buffer and four wait in the bank
      hold_lookups(0, bank, group, 33, waiting, taken);
      if (!taken)
        return;

      // invalidate, fence
      groups[group].valid = 1'b0;
      stage_status(bank, bucket, 0, groups[group].pkey, 1'b1, 1'b0);
      commit_and_flush();
      ring_fence(bank);
      ring_status(bank, status);
      if (!status[0])
        fail($sformatf("bench: the fence of bank %0d completed while its lookups wait on port 33", bank));

      ring_reset_pulse(16);
      ring_status(bank, status);
      if (!status[0])
        fail($sformatf("status of bank %0d shows busy 0 after a ring reset while its fence waits for held lookups", bank));

      // rewrite the list row, then return the credits
      for (int entry = 0; entry < 8; entry++)
        stage_mlid(bank, 8 * row + entry, random_mlid());
      new_entry = image[bank][TABLE_LIST][row][16 * (pointer % 8) +: 16];
      if (new_entry == old_entry) begin
        new_entry ^= 16'h0010;
        stage_mlid(bank, pointer, new_entry);
      end
      commit_image();
      id = write_total - 1;
      wait_ring_cycles(300);
      if (writes[id].state == WRITE_ACCEPTED || writes[id].state == WRITE_CONFIRMED)
        fail($sformatf("bank %0d took a list write while its fence waited", bank));
      vl_withhold[33] = 1'b0;
      ring_flush(4000);
      groups[group].valid = 1'b1;
      stage_status(bank, bucket, 0, groups[group].pkey, 1'b1, 1'b1);
      commit_and_flush();
      wait_requests_done(2000);

      foreach (waiting[index]) begin
        if (records[waiting[index]].seen.size() != 1) begin
          fail($sformatf("request %04h behind the fence gave %0d descriptors", waiting[index],
                         records[waiting[index]].seen.size()));
          continue;
        end
        got = records[waiting[index]].seen[0];
        if (got.drop || got.lrh[47:32] != old_entry)
          fail($sformatf("copy %0d of 14 behind the fence carries DLID %04h%0s, not %04h from before the rewrite", index,
                         got.lrh[47:32], got.lrh[47:32] == new_entry ? " of the rewritten row" : "", old_entry));
      end
    endtask

    // Both resets low together at the ports for lowest to highest ring cycles, with one of them
    // already low. The second falls at a core edge picked so that ring_rst_n, released at a
    // falling ring edge, ends the overlap in range. Equal bounds after rst_n give a whole number
    // of cycles with ring_rst_n falling at a ring edge as well. rst_n stays low.
    task overlap_resets(input bit ring_first, input real lowest, input real highest, output real overlap);
      longint release_edge;
      real fall_at;
      int tries;
      overlap = 0.0;

      // second reset
      if (!ring_first && lowest == highest) begin
        ring_reset_request = 1;
        while (!ring_reset_on)
          @(ring_tick);
        release_edge = ring_fall_cycle + longint'(lowest);
      end else begin
        tries = 0;
        forever begin
          @(core_tick);
          fall_at = core_edge_time + core_period;
          release_edge = ring_cycle + longint'($ceil((5.0 * lowest + fall_at - ring_edge_time - 2.5) / 5.0 - 0.0001));
          overlap = (ring_edge_time + 5.0 * real'(release_edge - ring_cycle) + 2.5 - fall_at) / 5.0;
          if (overlap <= highest)
            break;
          tries++;
          if (tries > 12) begin
            fail($sformatf("bench: no core edge gives an overlap of %0.2f to %0.2f ring cycles", lowest, highest));
            return;
          end
        end
        if (ring_first)
          core_reset_request = 1;
        else
          ring_reset_request = 3;
        wait_cycles(1);
      end

      // release, then the overlap as seen at the ports
      while (ring_cycle < release_edge - 1)
        @(ring_tick);
      ring_reset_request = 2;
      while (ring_reset_on)
        @(ring_tick);
      wait_ring_cycles(1);
      if (!core_reset_on || ring_rst_n_rose_at < ring_rst_n_fell_at) begin
        fail("bench: the resets were not low together at the release of ring_rst_n");
        return;
      end
      overlap = (ring_rst_n_rose_at - (rst_n_fell_at > ring_rst_n_fell_at ? rst_n_fell_at : ring_rst_n_fell_at)) / 5.0;
      if (overlap < lowest - 0.001 || overlap > highest + 0.001)
        fail($sformatf("bench: both resets low for %0.3f ring cycles, not %0.2f to %0.2f", overlap, lowest, highest));
    endtask

    // status once ring_in_ready is back, with rst_n still low

    task status_after_overlap(int bank, string command, bit kept, real overlap);
      logic [31:0] status;
      while (ring_ready_pending || !ring_in_ready)
        @(ring_tick);
      ring_status(bank, status);
      if (kept && (!status[0] || !status[1]))
        fail($sformatf("status %08h of bank %0d after both resets for %0.3f ring cycles, %s kept, not busy and core reset",
                       status, bank, overlap, command));
      if (!kept && (status[0] || !status[1]))
        fail($sformatf("status %08h of bank %0d after both resets for %0.3f ring cycles, %s dropped, not idle and core reset",
                       status, bank, overlap, command));
    endtask

    // fence behind 14 held lookups through both resets, port 40 + round without credits

    task overlap_fence_round(input int round, input bit ring_first, input real lowest, input real highest);
      int bank;
      int port;
      int group;
      int waiting [$];
      bit taken;
      real lead;
      real overlap;
      bit kept;
      logic [31:0] status;
      bank = random_below(8);
      port = 40 + round;
      group = new_group(bank, free_bucket(bank), 0, one_port(port), -1);
      commit_and_flush();
      wait_cycles(20);
      kept = highest < 32.0;

      for (int pass = 0; pass < 2; pass++) begin
        // ten copies fill the descriptor buffer and four wait in the bank
        waiting.delete();
        hold_lookups(pass, bank, group, port, waiting, taken);
        if (!taken)
          return;
        ring_fence(bank);
        ring_status(bank, status);
        if (!status[0])
          fail($sformatf("fence of bank %0d completed while its lookups wait on port %0d", bank, port));
        if (pass == 1)
          break;

        // both resets, one of them first
        if (ring_first) begin
          ring_reset_request = 1;
          while (!ring_reset_on)
            @(ring_tick);
          wait_ring_cycles(3 + random_below(4));
        end else begin
          core_reset_request = 1;
          while (!core_reset_on)
            @(core_tick);
          wait_cycles(4 + random_below(8));
        end
        overlap_resets(ring_first, lowest, highest, overlap);
        if (ring_first)
          lead = (rst_n_fell_at - ring_rst_n_fell_at) / 5.0;
        else
          lead = (ring_rst_n_fell_at - rst_n_fell_at) / core_period;
        $display("%s: bank %0d, %0s first by %0.2f of its cycles, both resets low for %0.3f ring cycles", test_name,
                 bank, ring_first ? "ring_rst_n" : "rst_n", lead, overlap);
        if (ring_first ? lead < 2.0 || lead > 8.0 : lead < 5.0 || lead > 25.0)
          fail($sformatf("bench: the second reset fell %0.2f cycles after the first", lead));

        // status after the ring reset, with rst_n still low
        status_after_overlap(bank, "fence", kept, overlap);
        wait_cycles(100);
        ring_status(bank, status);
        if (status[0] != kept)
          fail($sformatf("status of bank %0d shows busy %0d 100 cycles later, still in core reset", bank, status[0]));

        // The lookups were lost in the core reset, so a kept fence completes once the bank
        // leaves reset. Busy set again later would mean a second completion.
        core_reset_request = 2;
        while (core_reset_on)
          @(core_tick);
        if (kept)
          wait_bank_idle(bank, 400);
        wait_cycles(300);
        ring_status(bank, status);
        if (status[0])
          fail($sformatf("bank %0d busy 300 cycles after its core domain left reset, fence %0s", bank,
                         kept ? "kept" : "dropped"));
      end

      // a new fence waits for the new lookups
      vl_withhold[port] = 1'b0;
      wait_bank_idle(bank, 400);
      wait_requests_done(2000);
      foreach (waiting[index])
        if (records[waiting[index]].seen.size() != 1)
          fail($sformatf("request %04h behind the fence gave %0d descriptors", waiting[index],
                         records[waiting[index]].seen.size()));
    endtask

    task test_overlap_fence();
      overlap_fence_round(0, 1'b0, 31.0, 31.0);
      overlap_fence_round(1, 1'b0, 31.2, 31.45);
      overlap_fence_round(2, 1'b0, 31.7, 31.95);
      overlap_fence_round(3, 1'b1, 31.2, 31.45);
      overlap_fence_round(4, 1'b1, 31.45, 31.7);
      overlap_fence_round(5, 1'b1, 31.7, 31.95);
      overlap_fence_round(6, 1'b0, 38.0, 38.0);
      overlap_fence_round(7, 1'b0, 38.3, 38.5);
      overlap_fence_round(8, 1'b1, 38.0, 38.2);
      overlap_fence_round(9, 1'b1, 38.3, 38.5);
    endtask

    // write held over a core reset with the ring reset overlapping it, ports 24 + round and
    // 96 + round

    task overlap_write_round(input int round, input real lowest, input real highest);
      int bank;
      int bucket;
      int group;
      int id;
      bit taken;
      real overlap;
      bit kept;
      logic [127:0] old_bitmap;
      logic [127:0] new_bitmap;
      bank = random_below(8);
      bucket = free_bucket(bank);
      old_bitmap = one_port(24 + round);
      new_bitmap = one_port(96 + round);
      group = new_group(bank, bucket, 0, old_bitmap, -1);
      ensure_port(bank, 96 + round);
      commit_and_flush();
      wait_cycles(20);
      directed(0, plain_request(group), old_bitmap, 1'b0);
      kept = highest < 32.0;

      // new bitmap, taken just as rst_n falls
      write_into_core_reset(bank, bucket, group, new_bitmap, id, taken);
      if (!taken)
        return;

      overlap_resets(1'b0, lowest, highest, overlap);
      $display("%s: bank %0d, both resets low for %0.3f ring cycles", test_name, bank, overlap);

      // a dropped write is never performed, so software keeps the old bitmap
      if (!kept) begin
        writes[id].state = WRITE_DROPPED;
        accepted_count[bank]--;
        for (int index = unsettled.size() - 1; index >= 0; index--)
          if (unsettled[index] == id)
            unsettled.delete(index);
        groups[group].bitmap = old_bitmap;
        image[bank][TABLE_BITMAP0][bucket] = old_bitmap;
      end

      status_after_overlap(bank, "write", kept, overlap);

      release_held_write(bank, group, id, kept);

      // the next write to the bank is taken and performed
      groups[group].bitmap = groups[group].bitmap == new_bitmap ? old_bitmap : new_bitmap;
      stage(bank, TABLE_BITMAP0, bucket, groups[group].bitmap);
      commit_and_flush();
      directed(0, plain_request(group), groups[group].bitmap, 1'b0);
    endtask

    task test_overlap_write();
      overlap_write_round(0, 31.0, 31.0);
      overlap_write_round(1, 31.7, 31.95);
      overlap_write_round(2, 38.0, 38.0);
      overlap_write_round(3, 38.3, 38.5);
    endtask

    // core reset while two banks send one-copy descriptors and drops in every cycle

    task test_reset_edge();
      int copies [8];
      int drops [8];
      int pair [2];
      int group;
      longint delivered_before;
      for (int bank = 0; bank < 8; bank++) begin
        copies[bank] = single_group(bank, 64 + bank);
        drops[bank] = single_group(bank, 72 + bank);
      end
      commit_and_flush();
      wait_cycles(20);

      for (int round = 0; round < 4; round++) begin
        pair[0] = round;
        pair[1] = 7 - round;
        for (int index = 0; index < 300; index++)
          for (int lane = 0; lane < 2; lane++) begin
            group = index % 3 == 2 ? drops[pair[lane]] : copies[pair[lane]];
            void'(send(lane, group_request(group, index % 3 == 2 ? 72 + pair[lane] : outside_port(group), 1'b1,
                                           4'($urandom))));
          end
        delivered_before = delivered_total;
        while (delivered_total - delivered_before < 200)
          @(core_tick);
        delivered_before = delivered_total;
        core_reset_request = 1;
        while (!core_reset_on)
          @(core_tick);
        if (delivered_total == delivered_before || lanes_empty())
          fail("bench: the streams had stopped before the core reset");
        wait_cycles(30);
        core_reset_request = 2;
        while (core_reset_on)
          @(core_tick);
        wait_requests_done(3000);
      end
    endtask

    // table writes into a bank that takes one lookup per cycle

    task test_write_stream();
      int target_group;
      int spare [8];
      int bucket;
      int table_number;
      int way;
      target_group = single_group(3, 33);
      for (int index = 0; index < 8; index++) begin
        spare[index] = free_bucket(3);
        way_used[3][spare[index]][0] = 1'b1;
      end
      commit_and_flush();
      wait_cycles(20);

      for (int index = 0; index < 1500; index++)
        void'(send(0, plain_request(target_group)));
      while (first_accept_cycle < 0)
        @(core_tick);
      ring_gap_percent = 10;
      for (int index = 0; index < 60; index++) begin
        if (random_below(10) < 3) begin
          bucket = groups[target_group].bucket;
          way = groups[target_group].way;
          case (random_below(4))
            0: table_number = TABLE_TAG0 + way;
            1: table_number = TABLE_STATUS;
            2: table_number = TABLE_BITMAP0 + way;
            default: table_number = TABLE_POINTER;
          endcase
          void'(queue_write(3, table_number, bucket, image[3][table_number][bucket], 1'b0));
        end else begin
          void'(queue_write(3, random_below(6), spare[random_below(8)], random_128(), 1'b0));
        end
        if (index % 8 == 7)
          enqueue_passing_frames();
        wait_ring_cycles(3 + random_below(6));
      end
      ring_flush(20000);
      wait_requests_done(20000);
      $display("FIGURE write_stream_lookups_per_cycle %0.3f",
               real'(accepted_total) / real'(last_accept_cycle - first_accept_cycle + 1));

      // every table of two banks at a time, commands to one bank back to back
      ring_gap_percent = 0;
      for (int bank = 0; bank < 8; bank++) begin
        readers[bank] = single_group(bank, 40 + bank);
        for (int index = 0; index < 4; index++) begin
          spare_rows[bank][index] = free_bucket(bank);
          way_used[bank][spare_rows[bank][index]][0] = 1'b1;
        end
      end
      commit_and_flush();
      bank_gap = 0;
      for (int pass = 0; pass < 4; pass++)
        stream_pair(2 * pass, 2 * pass + 1);
      bank_gap = 6;
    endtask

    int readers [8];
    int spare_rows [8][4];

    // Rows of the reading group are written with their own content. The spare rows of tables 0 to
    // 5, list rows 200 to 207 and port rows 100 to 107 are read by no lookup.
    function void reader_write(input int bank);
      int group;
      int bucket;
      int table_number;
      group = readers[bank];
      bucket = groups[group].bucket;
      if (random_below(10) < 4) begin
        case (random_below(6))
          0: table_number = TABLE_TAG0 + groups[group].way;
          1: table_number = TABLE_STATUS;
          2: table_number = TABLE_BITMAP0 + groups[group].way;
          3: table_number = TABLE_POINTER;
          4: begin
            table_number = TABLE_LIST;
            bucket = int'(groups[group].pointer) / 8;
          end
          default: begin
            table_number = TABLE_PORT;
            bucket = 40 + bank;
          end
        endcase
        void'(queue_write(bank, table_number, bucket, image[bank][table_number][bucket], 1'b0));
      end else begin
        table_number = random_below(8);
        case (table_number)
          TABLE_LIST: bucket = 200 + random_below(8);
          TABLE_PORT: bucket = 100 + random_below(8);
          default: bucket = spare_rows[bank][random_below(4)];
        endcase
        void'(queue_write(bank, table_number, bucket, random_128(), 1'b0));
      end
    endfunction

    task stream_pair(input int bank_a, input int bank_b);
      int first;
      first = send(0, plain_request(readers[bank_a]));
      for (int index = 0; index < 400; index++) begin
        void'(send(0, plain_request(readers[bank_a])));
        void'(send(1, plain_request(readers[bank_b])));
      end
      while (!records.exists(first))
        @(core_tick);
      for (int index = 0; index < 20; index++) begin
        reader_write(index % 2 == 0 ? bank_a : bank_b);
        wait_ring_cycles(random_below(4));
      end
      ring_flush(4000);
      wait_requests_done(3000);
    endtask

    // requests and writes meeting on one resource

    function void check_monotonic(input int id, input string what);
      longint keys [$];
      bit seen_new;
      int old_count;
      int new_count;
      foreach (records[handle]) begin
        bit touched;
        request_record candidate;
        candidate = records[handle];
        touched = 1'b0;
        foreach (candidate.touched[index])
          if (candidate.touched[index] == id)
            touched = 1'b1;
        if (touched && records[handle].done && !records[handle].lost)
          keys.push_back(records[handle].first_cycle * 65536 + handle);
      end
      keys.sort();
      seen_new = 1'b0;
      old_count = 0;
      new_count = 0;
      foreach (keys[index]) begin
        request_record record;
        bit has_old;
        bit has_new;
        record = records[int'(keys[index] % 65536)];
        has_old = 1'b0;
        has_new = 1'b0;
        foreach (record.alternatives[alternative])
          if (record.alternatives[alternative].write_id == id)
            has_new = 1'b1;
          else
            has_old = 1'b1;
        if (has_new && !has_old) begin
          seen_new = 1'b1;
          new_count++;
        end else if (has_old && !has_new) begin
          old_count++;
          if (seen_new)
            fail($sformatf("%s: request %04h saw the old row after an earlier request saw the new one", what,
                           record.request.handle));
        end
      end
      note($sformatf("%s: %0d requests saw the old row and %0d the new one", what, old_count, new_count));
    endfunction

    task race_step(input string what);
      int id;
      commit_image();
      id = write_total - 1;
      ring_flush(4000);
      wait_cycles(60);
      check_monotonic(id, what);
    endtask

    task test_table_race();
      int race0;
      int race1;
      int bucket;
      int spare_pointer;
      int turns [8][2];
      int one_credit0;
      int one_credit1;
      int first;
      int second;
      int apart [8];
      int shared_port [8];
      int paired [8];
      logic [127:0] row;
      bucket = free_bucket(1);
      race0 = new_group(1, bucket, 0, one_port(10), -1);
      race1 = new_group(1, bucket, 1, one_port(12), -1);
      ensure_port(1, 11);
      ensure_port(1, 14);
      align_list(1);
      spare_pointer = list_next[1];
      stage_mlid(1, spare_pointer, random_mlid());
      list_next[1] += 8;
      for (int bank = 0; bank < 8; bank++)
        for (int lane = 0; lane < 2; lane++)
          turns[bank][lane] = single_group(bank, 20 + lane);
      one_credit0 = single_group(4, 77);
      one_credit1 = single_group(5, 77);
      for (int bank = 0; bank < 8; bank++) begin
        apart[bank] = single_group(bank, 96 + bank);
        shared_port[bank] = single_group(bank, 104);
        paired[bank] = single_group(bank, 112);
      end
      commit_and_flush();
      wait_cycles(20);

      // one row written while lookups read it
      for (int index = 0; index < 3000; index++)
        void'(send(0, plain_request(race0)));
      for (int index = 0; index < 380; index++)
        void'(push_request(1, plain_request(race1), 7, 0));
      wait_cycles(100);

      stage(1, TABLE_BITMAP0, bucket, one_port(11));
      race_step("bitmap way 0");
      stage_pointer(1, bucket, 0, 11'(spare_pointer), groups[race0].group_sl, groups[race0].sl_override);
      race_step("list pointer");
      stage_mlid(1, spare_pointer, random_mlid());
      race_step("MLID list");
      stage_port(1, 11);
      race_step("port table");
      stage_status(1, bucket, 0, groups[race0].pkey ^ 15'd1, 1'b1, 1'b1);
      race_step("status");
      stage_status(1, bucket, 0, groups[race0].pkey, 1'b1, 1'b1);
      race_step("status restored");
      stage(1, TABLE_TAG0, bucket, groups[race0].mgid ^ {1'b1, 127'd0});
      race_step("tag way 0");
      stage(1, TABLE_TAG0, bucket, groups[race0].mgid);
      race_step("tag way 0 restored");
      stage(1, TABLE_TAG1, bucket, groups[race1].mgid ^ {64'd1, 64'd0});
      race_step("tag way 1");
      stage(1, TABLE_TAG1, bucket, groups[race1].mgid);
      race_step("tag way 1 restored");
      stage(1, TABLE_BITMAP1, bucket, one_port(14));
      race_step("bitmap way 1");
      lane_queue[0].delete();
      lane_queue[1].delete();
      wait_requests_done(5000);

      // both lanes to one bank in every cycle, each bank in turn
      for (int bank = 0; bank < 8; bank++)
        lanes_take_turns(turns[bank], bank == 2 ? 300 : 40);

      // one lane alternating between a bank that the other lane streams to and another bank
      for (int bank = 0; bank < 8; bank++)
        for (int lane = 0; lane < 2; lane++)
          second_choice(turns[bank][1 - lane], turns[bank][lane], turns[(bank + 5) % 8][lane], lane);

      // two lanes to one port holding one credit
      drain_all(2000);
      vl_hold[77] = 1'b1;
      first = push_request(0, plain_request(one_credit0), 0, cycle + 8);
      second = push_request(1, plain_request(one_credit1), 0, cycle + 8);
      wait_cycles(120);
      if (!records.exists(first) || !records.exists(second) ||
          records[first].accept_cycle != records[second].accept_cycle)
        fail("bench: the two one-credit requests were not accepted together");
      else if (records[first].done == records[second].done)
        fail($sformatf("port 77 with one credit: first done %0d, second done %0d", records[first].done,
                       records[second].done));
      vl_hold[77] = 1'b0;
      wait_requests_done(400);

      // two banks, two ports with a credit each or one port with one credit, every ordered pair
      for (int first_bank = 0; first_bank < 8; first_bank++)
        for (int second_bank = 0; second_bank < 8; second_bank++)
          if (first_bank != second_bank) begin
            both_leave(apart[first_bank], apart[second_bank]);
            one_waits(shared_port[first_bank], shared_port[second_bank], apart[second_bank]);
          end

      // two banks, one port holding two credits, every ordered pair
      for (int first_bank = 0; first_bank < 8; first_bank++)
        for (int second_bank = 0; second_bank < 8; second_bank++)
          if (first_bank != second_bank)
            pair_leaves(paired[first_bank], paired[second_bank]);
    endtask

    // Copies of two banks for port 112 reach the merge in one cycle, the port holding many
    // credits and idle for some cycles before. Both must leave at one edge, on either lane. The
    // first bank is served alone just before, so that over all ordered pairs the merge has last
    // served either bank of a pair.
    task pair_leaves(input int group_a, input int group_b);
      int pair_a;
      int pair_b;
      wait_handle_done(send(0, plain_request(group_a)), 200);
      wait_cycles(8);
      pair_a = push_request(0, plain_request(group_a), 0, cycle + 4);
      pair_b = push_request(1, plain_request(group_b), 0, cycle + 4);
      wait_handle_done(pair_a, 200);
      wait_handle_done(pair_b, 200);
      if (!records.exists(pair_a) || !records.exists(pair_b))
        return;
      if (records[pair_a].accept_cycle != records[pair_b].accept_cycle)
        fail($sformatf("bench: the requests to banks %0d and %0d were not accepted together",
                       groups[group_a].bank, groups[group_b].bank));
      else if (records[pair_a].first_cycle != records[pair_b].first_cycle)
        fail($sformatf("copies of banks %0d and %0d to port 112, with two credits or more, left at cycles %0d and %0d",
                       groups[group_a].bank, groups[group_b].bank, records[pair_a].first_cycle,
                       records[pair_b].first_cycle));
    endtask

    // Port 104 holds one credit when copies of two banks wait for it, and the copy that left last
    // came from the second bank. One of the two leaves and the other waits for the next credit.
    task one_waits(input int group_a, input int group_b, input int primer);
      int waiting_a;
      int waiting_b;
      vl_hold[104] = 1'b1;
      wait_handle_done(send(0, plain_request(group_a)), 200);
      waiting_a = send(0, plain_request(group_a));
      wait_handle_done(send(1, plain_request(primer)), 200);
      waiting_b = send(1, plain_request(group_b));
      wait_cycles(25);
      if (records[waiting_a].started || records[waiting_b].started)
        fail("copies to port 104 left without a credit");
      drain_one(104);
      wait_cycles(30);
      if (records[waiting_a].started == records[waiting_b].started)
        fail($sformatf("port 104 with one credit: copy of bank %0d sent %0d, of bank %0d sent %0d",
                       groups[group_a].bank, records[waiting_a].started, groups[group_b].bank,
                       records[waiting_b].started));
      vl_hold[104] = 1'b0;
      wait_handle_done(waiting_a, 100);
      wait_handle_done(waiting_b, 100);
    endtask

    // One lane streams to one bank and the other alternates between that bank and another. Each
    // conflict lost at the shared bank is a cycle in which the alternating lane issues its request
    // for the other bank, so it issues, and takes, one request in every cycle.
    task second_choice(input int streamed, input int shared, input int other, input int lane);
      int handles [$];
      longint span;
      for (int index = 0; index < 60; index++) begin
        void'(send(1 - lane, plain_request(streamed)));
        handles.push_back(send(lane, plain_request(index % 2 == 0 ? shared : other)));
      end
      wait_requests_done(1000);
      span = records[handles[59]].accept_cycle - records[handles[0]].accept_cycle + 1;
      if (span != 60)
        fail($sformatf("lane %0d took %0d cycles for 60 requests alternating between banks %0d and %0d", lane,
                       span, groups[shared].bank, groups[other].bank));
    endtask

    task lanes_take_turns(input int pair [2], input int count);
      int handles [$];
      longint keys [$];
      int count0;
      int count1;
      int bank;
      bank = groups[pair[0]].bank;
      for (int index = 0; index < count; index++)
        for (int lane = 0; lane < 2; lane++)
          handles.push_back(send(lane, plain_request(pair[lane])));
      wait_requests_done(10 * count + 500);
      foreach (handles[index])
        keys.push_back(records[handles[index]].first_cycle * 4 + records[handles[index]].lane);
      keys.sort();
      count0 = 0;
      count1 = 0;
      foreach (keys[index]) begin
        if (keys[index] % 4 == 0)
          count0++;
        else
          count1++;
        if (count0 - count1 > 2 || count1 - count0 > 2)
          fail($sformatf("lanes do not take turns at bank %0d: %0d against %0d", bank, count0, count1));
      end
      if (count0 != count || count1 != count)
        fail($sformatf("bank %0d answered %0d and %0d requests of %0d per lane", bank, count0, count1, count));
    endtask

    // slots of a held queue drained one at a time, for returns at a chosen edge
    function void drain_one(input int port);
      vl_occupancy[port]--;
      void'(vl_arrivals[port].pop_front());
      vl_pending[port]++;
    endfunction

    // The first copy to each port takes its only credit and the second waits at the head of its
    // bank's buffer. Both credits then return at one edge, and the two must leave together. The
    // first copies leave one after the other, so that over all ordered pairs the merge has last
    // served either bank of a pair.
    task both_leave(input int group_a, input int group_b);
      int port_a;
      int port_b;
      int first_a;
      int first_b;
      int waiting_a;
      int waiting_b;
      port_a = 96 + groups[group_a].bank;
      port_b = 96 + groups[group_b].bank;
      vl_hold[port_a] = 1'b1;
      vl_hold[port_b] = 1'b1;
      first_a = send(0, plain_request(group_a));
      wait_handle_done(first_a, 200);
      first_b = send(1, plain_request(group_b));
      wait_handle_done(first_b, 200);
      waiting_a = send(0, plain_request(group_a));
      waiting_b = send(1, plain_request(group_b));
      wait_cycles(25);
      if (records[waiting_a].started || records[waiting_b].started)
        fail($sformatf("copies to ports %0d and %0d left without credits", port_a, port_b));
      drain_one(port_a);
      drain_one(port_b);
      wait_handle_done(waiting_a, 100);
      wait_handle_done(waiting_b, 100);
      if (records[waiting_a].first_cycle != records[waiting_b].first_cycle)
        fail($sformatf("copies of banks %0d and %0d to ports %0d and %0d, a credit each, left at cycles %0d and %0d",
                       groups[group_a].bank, groups[group_b].bank, port_a, port_b,
                       records[waiting_a].first_cycle, records[waiting_b].first_cycle));
      vl_hold[port_a] = 1'b0;
      vl_hold[port_b] = 1'b0;
      wait_cycles(10);
    endtask

    // start and end of a run

    // Both resets are low from the start of a test, and held together for 60 ring cycles, since
    // power-up needs 48. At time zero no falling edge asserts the synchronizers, so the reset is
    // judged from five edges later than one asserted in a run.
    task start_up();
      core_reset_on = 1'b1;
      core_fall_cycle = 5;
      ring_reset_on = 1'b1;
      ring_fall_cycle = 5;
      wait_ring_cycles(60);
      ring_reset_request = 2;
      while (ring_reset_on)
        @(ring_tick);
      wait_cycles(7);
      core_reset_request = 2;
      while (core_reset_on)
        @(core_tick);
      while (init_pending || ready_pending[0] || ready_pending[1] || ring_ready_pending)
        @(core_tick);
      wait_cycles(20);
    endtask

    task finish_run();
      int lost;
      wait_requests_done(20000);
      ring_flush(20000);
      wait_cycles(50);
      drain_all(5000);
      for (int port = 0; port < 128; port++)
        if (credit_view[port] != vl_depth[port])
          fail($sformatf("port %0d: the block holds %0d credits for a VL queue of %0d free slots", port,
                         credit_view[port], vl_depth[port]));
      lost = 0;
      foreach (records[handle])
        if (records[handle].lost)
          lost++;
      $display("%s: %0d requests, %0d lost in reset, %0d descriptors, %0d ring frames, %0d table writes, %0d cycles",
               test_name, accepted_total, lost, delivered_total, frame_total, write_total, cycle);
    endtask

    function void clear_state();
      drive_rst_n = 1'b0;
      drive_ring_rst_n = 1'b0;
      drive_link = '1;
      link_state = '1;
      req_valid = 2'b00;
      core_period = 0.941;
      cycle = 0;
      ring_cycle = 0;
      errors = 0;
      core_reset_request = 0;
      core_reset_on = 1'b0;
      core_fall_cycle = 0;
      core_rise_cycle = 0;
      ready_pending[0] = 1'b0;
      ready_pending[1] = 1'b0;
      init_pending = 1'b0;
      init_fallen = 1'b0;
      reset_serial = 0;
      rst_low_since = 0.0;
      rst_high_since = 0.0;
      ring_reset_request = 0;
      ring_reset_on = 1'b0;
      ring_fall_cycle = 0;
      ring_rise_cycle = 0;
      ring_ready_pending = 1'b0;
      ring_fall_now = 1'b0;
      core_edge_time = 0.0;
      ring_edge_time = 0.0;
      rst_n_fell_at = 0.0;
      ring_rst_n_fell_at = 0.0;
      ring_rst_n_rose_at = 0.0;
      link_update = 1'b0;
      link_next = '1;
      frame_total = 0;
      sending_frame = -1;
      sending_index = 0;
      send_sequence = 0;
      ring_gap_percent = 0;
      bank_gap = 6;
      status_gap = 8;
      first_frame_after_ring_reset = -1;
      reset_refusals_checked = 0;
      reset_status_checked = 0;
      mark_first_frame = 1'b0;
      write_total = 0;
      for (int bank = 0; bank < 8; bank++) begin
        last_command_start[bank] = -100;
        status_outstanding[bank] = 0;
        last_status_start[bank] = -100;
        refused_flag[bank] = 1'b0;
        refused_skip[bank] = 1'b1;
        known_idle[bank] = 1'b0;
        idle_serial[bank] = 0;
        accepted_count[bank] = 0;
        bank_open[bank] = -1;
        list_next[bank] = 0;
        for (int table_number = 0; table_number < 8; table_number++)
          for (int row = 0; row < 256; row++) begin
            sent_rows[bank][table_number][row] = 0;
            image[bank][table_number][row] = '0;
            image_dirty[bank][table_number][row] = 1'b0;
          end
        for (int port = 0; port < 128; port++)
          port_ready[bank][port] = 1'b0;
        for (int bucket = 0; bucket < 256; bucket++) begin
          way_used[bank][bucket][0] = 1'b0;
          way_used[bank][bucket][1] = 1'b0;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        lane_busy[lane] = 1'b0;
        lane_loaded[lane] = 1'b0;
        lane_countdown[lane] = 0;
        accepted_lane[lane] = 0;
        drive_valid[lane] = 1'b0;
        drive_request[lane] = '0;
      end
      next_handle = 0;
      outstanding = 0;
      accepted_total = 0;
      delivered_total = 0;
      first_accept_cycle = -1;
      last_accept_cycle = -1;
      window_from = -1;
      window_to = -1;
      window_accepted = 0;
      window_delivered = 0;
      group_total = 0;
      for (int port = 0; port < 128; port++) begin
        vl_depth[port] = 8;
        vl_occupancy[port] = 0;
        vl_pending[port] = 0;
        credit_view[port] = 0;
        vl_withhold[port] = 1'b0;
        vl_hold[port] = 1'b0;
        vl_limit[port] = 64;
        vl_topping[port] = 1'b0;
      end
      drain_mode = DRAIN_AT_ONCE;
      drain_percent = 100;
      drain_delay = 0;
      credit_checks = 1'b0;
      announce_due = 1'b1;
      returns_driven = '0;
      returns_next = '0;
      tables = new;
    endfunction

    // the queues announce their free slots when desc_credit_init first falls, so their depths
    // and held returns are set before reset is released
    function void configure_queues();
      case (test_name)
        "random": begin
          for (int port = 0; port < 128; port++)
            vl_depth[port] = 2 + random_below(7);
          drain_mode = DRAIN_RANDOM;
          drain_percent = 60;
        end
        "latency", "groups", "ring_reset": vl_configure(8, DRAIN_AT_ONCE, 0);
        "fence": begin
          vl_configure(8, DRAIN_AT_ONCE, 0);
          vl_withhold[9] = 1'b1;
          vl_withhold[100] = 1'b1;
        end
        "link_down": begin
          vl_configure(8, DRAIN_AT_ONCE, 0);
          vl_withhold[9] = 1'b1;
        end
        "held_fence": begin
          vl_configure(16, DRAIN_AT_ONCE, 0);
          vl_withhold[33] = 1'b1;
        end
        "overlap_fence": begin
          vl_configure(16, DRAIN_AT_ONCE, 0);
          for (int port = 40; port < 50; port++)
            vl_withhold[port] = 1'b1;
        end
        "core_reset": begin
          vl_configure(6, DRAIN_RANDOM, 35);
          vl_withhold[120] = 1'b1;
        end
        "table_race": begin
          vl_configure(16, DRAIN_AT_ONCE, 0);
          vl_depth[77] = 1;
          for (int port = 96; port < 105; port++)
            vl_depth[port] = 1;
        end
        default: vl_configure(16, DRAIN_AT_ONCE, 0);
      endcase
    endfunction

    task run();
      configure_queues();
      start_up();
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "latency": test_latency();
        "groups": test_groups();
        "credit_loop": test_credit_loop();
        "list_write": test_list_write();
        "fence": test_fence();
        "link_down": test_link_down();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "write_stream": test_write_stream();
        "table_race": test_table_race();
        "held_write": test_held_write();
        "held_fence": test_held_fence();
        "reset_edge": test_reset_edge();
        "overlap_fence": test_overlap_fence();
        "overlap_write": test_overlap_write();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage

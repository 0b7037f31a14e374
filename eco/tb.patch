--- a/tb/ame_tb.sv
+++ b/tb/ame_tb.sv
@@ -22,6 +22,8 @@
 `endif
   localparam int  REPLY_PLACES   = 67;
   localparam int  ERROR_LIMIT    = 20;
+  localparam int  OP_FETCH       = 14;
+  localparam int  OP_RESERVED    = 15;
 
   real    period_ns = 1.176;
   logic   clk       = 1'b0;
@@ -236,6 +238,7 @@
     $display("run %s: %0d cycles, %0d messages (%0d under an open commit), %0d replies, %0d notifications, %0d cache requests, maximum reply age %0d",
              test_name, cycle, model.message_count, model.open_commit_count, model.reply_count,
              model.notification_count, model.access_count, reply_age_max);
+    $display("run %s: %0d fetch reads checked at the cache port", test_name, fetch_read_count);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", error_count);
     $finish;
@@ -329,6 +332,81 @@
   endfunction
 
   // ==========================================================================
+  // Fetch checks at the cache port
+  // ==========================================================================
+
+  // The last read of each tag, if it was a fetch's. A fetch holds its word
+  // until its response, and no write for it may leave at any time.
+  typedef struct {
+    bit            valid;
+    bit            holding;
+    word_address_t word;
+    int unsigned   message;
+  } fetch_read_t;
+
+  fetch_read_t fetch_reads [32];
+  longint      fetch_read_count = 0;
+  longint      write_count = 0;
+
+  function automatic bit is_fetch(ame_message message);
+    ame_outcome outcome;
+    if (message == null || message.chosen < 0) return 0;
+    outcome = message.outcome[message.chosen];
+    return outcome.is_atomic && outcome.op == OP_FETCH;
+  endfunction
+
+  // Put words carry tag 0, so a put to the word of a fetch that had tag 0
+  // is told apart by the access that the model expects next
+  function automatic bit put_word_next(word_address_t address);
+    ame_word_queue queue;
+    ame_access     access;
+    if (!model.word_queues.exists(address)) return 0;
+    queue = model.word_queues[address];
+    for (int i = 0; i < queue.accesses.size(); i++) begin
+      access = queue.accesses[i];
+      if (access.message.chosen >= 0 && access.message.chosen != access.candidate) continue;
+      return access.write && access.message.outcome[access.candidate].is_put;
+    end
+    return 0;
+  endfunction
+
+  function automatic void check_fetch_requests();
+    string kind;
+    if (!ac_req_valid) return;
+    kind = ac_req_write ? "write" : "read";
+    for (int tag = 0; tag < 32; tag++) begin
+      if (!fetch_reads[tag].valid || fetch_reads[tag].word != ac_req_addr) continue;
+      if (fetch_reads[tag].holding) begin
+        fail($sformatf("%s of word %h offered before the response of the fetch of message %0d (tag %0d)",
+                       kind, ac_req_addr, fetch_reads[tag].message, tag));
+        fetch_reads[tag].holding = 0;
+      end else if (ac_req_write && int'(ac_req_tag) == tag && !(tag == 0 && put_word_next(ac_req_addr))) begin
+        fail($sformatf("write request to word %h with tag %0d for the fetch of message %0d", ac_req_addr, tag,
+                       fetch_reads[tag].message));
+        fetch_reads[tag].valid = 0;
+      end
+    end
+  endfunction
+
+  function automatic void note_read(int tag, word_address_t address);
+    ame_message message;
+    message = model.awaiting_response.exists(tag) ? model.awaiting_response[tag] : null;
+    fetch_reads[tag].valid = is_fetch(message);
+    if (!fetch_reads[tag].valid) return;
+    fetch_reads[tag].holding = 1;
+    fetch_reads[tag].word    = address;
+    fetch_reads[tag].message = message.index;
+    fetch_read_count++;
+  endfunction
+
+  function automatic void clear_fetch_reads();
+    foreach (fetch_reads[tag]) begin
+      fetch_reads[tag].valid   = 0;
+      fetch_reads[tag].holding = 0;
+    end
+  endfunction
+
+  // ==========================================================================
   // Host model
   // ==========================================================================
 
@@ -418,6 +496,8 @@
   // Reply sink
   // ==========================================================================
 
+  bit          reply_log_armed = 0;
+  logic [255:0] replies_seen [int];
   int          reply_ready_percent = 100;
   longint      reply_low_from = -1;
   longint      reply_low_to = -1;
@@ -447,6 +527,7 @@
   longint      read_cycles [$];
   bit          probe_armed = 0;
   longint      probe_read_cycle = -1;
+  longint      core_resumed_cycle = -1;
 
   // ==========================================================================
   // Per-cycle monitors and drivers
@@ -563,6 +644,7 @@
     read_t read;
     int latency;
     if (ac_req_valid && !ac_req_write && probe_armed && probe_read_cycle < 0) probe_read_cycle = cycle;
+    check_fetch_requests();
     if (ac_req_valid && ac_req_ready) begin
       if (trace)
         $display("trace %0d: %s word %h data %h tag %0d", cycle, ac_req_write ? "write" : "read", ac_req_addr,
@@ -570,6 +652,7 @@
       if (ac_req_write) begin
         check(model.cache_request(1, ac_req_addr, ac_req_data, ac_req_tag, 64'd0));
         cache_memory[ac_req_addr] = ac_req_data;
+        write_count++;
       end else begin
         read.tag  = ac_req_tag;
         read.data = cache_peek(ac_req_addr);
@@ -586,6 +669,7 @@
           watch_armed    = 0;
         end
         check(model.cache_request(0, ac_req_addr, ac_req_data, ac_req_tag, read.data));
+        note_read(int'(ac_req_tag), ac_req_addr);
         cache_reads.push_back(read);
         if (read_first_cycle < 0) read_first_cycle = cycle;
         read_last_cycle = cycle;
@@ -597,6 +681,7 @@
       if (trace) $display("trace %0d: response tag %0d data %h", cycle, ac_rsp_tag, ac_rsp_data);
       if (rsp_is_stray && model.tag_outstanding(ac_rsp_tag)) fail("bench: stray response names a busy tag");
       message = model.cache_response(ac_rsp_tag);
+      fetch_reads[ac_rsp_tag].holding = 0;
       rsp_valid_q <= 1'b0;
       rsp_presenting = 0;
     end
@@ -686,6 +771,7 @@
     if (trace) $display("trace %0d: reply valid %0d ready %0d id %h", cycle, reply_tvalid, reply_tready, reply_tdata[31:16]);
     if (!(reply_tvalid && reply_tready)) return;
     check(model.reply(reply_tdata, message));
+    if (reply_log_armed) replies_seen[int'(reply_tdata[31:16])] = reply_tdata;
     if (message == null) return;
     age = reply_ready_count - message.complete_count;
     if (cycle >= reply_age_from && age > reply_age_max) reply_age_max = age;
@@ -717,6 +803,7 @@
     rx_beat = 0;
     rx_gap  = 0;
     cache_reads.delete();
+    clear_fetch_reads();
     rsp_valid_q <= 1'b0;
     rsp_presenting = 0;
     stray_pending = 0;
@@ -735,6 +822,7 @@
     if (core_checked) begin
       if (core_active) begin
         if (!prev_active) begin
+          core_resumed_cycle = cycle;
           check_first_cycle();
           check_first_cycle_sinks();
         end
@@ -2812,6 +2900,498 @@
   endtask
 
   // ==========================================================================
+  // Fetch
+  // ==========================================================================
+
+  typedef struct {
+    logic [15:0]   id;
+    int            status;
+    logic [63:0]   value;
+    word_address_t address;
+    string         what;
+  } reply_expectation_t;
+
+  reply_expectation_t reply_expectations [$];
+
+  function automatic void expect_reply(logic [15:0] id, int status, logic [63:0] value, word_address_t address,
+                                       string what);
+    reply_expectation_t expectation;
+    expectation.id      = id;
+    expectation.status  = status;
+    expectation.value   = value;
+    expectation.address = address;
+    expectation.what    = what;
+    reply_expectations.push_back(expectation);
+  endfunction
+
+  // Replies as the bench itself predicts them, beside the model's check
+  task automatic check_replies();
+    logic [255:0] reply;
+    foreach (reply_expectations[i]) begin
+      if (!replies_seen.exists(int'(reply_expectations[i].id))) begin
+        fail($sformatf("%s: no reply for message_id %h", reply_expectations[i].what, reply_expectations[i].id));
+        continue;
+      end
+      reply = replies_seen[int'(reply_expectations[i].id)];
+      if (int'(reply[9:8]) != reply_expectations[i].status || reply[127:64] !== reply_expectations[i].value ||
+          reply[176:128] !== reply_expectations[i].address)
+        fail($sformatf("%s: reply status %0d value %h word %h, expected status %0d value %h word %h",
+                       reply_expectations[i].what, reply[9:8], reply[127:64], reply[176:128],
+                       reply_expectations[i].status, reply_expectations[i].value, reply_expectations[i].address));
+    end
+    reply_expectations.delete();
+    replies_seen.delete();
+  endtask
+
+  task automatic clear_counters();
+    for (int i = 0; i < COUNTERS; i++) begin
+      reg_write(REG_ERR_HANDLER + 16'(4 * i), 32'd0);
+      model.clear_counter(i);
+    end
+  endtask
+
+  task automatic counter_expect(input int counter, input int expected, input string events);
+    logic [31:0] data;
+    string       names [COUNTERS];
+    names = '{"ERR_HANDLER", "ERR_WINDOW", "ERR_HOST", "ERR_STRAY", "ERR_FORMAT"};
+    reg_read(REG_ERR_HANDLER + 16'(4 * counter), data);
+    if (data !== 32'(expected))
+      fail($sformatf("%s reads %0d after %s, expected %0d", names[counter], data, events, expected));
+  endtask
+
+  // Words that only fetches address must never be written
+  task automatic check_unwritten(input word_address_t base, input int words, input string what);
+    for (int i = 0; i < words; i++)
+      if (cache_memory.exists(base + word_address_t'(i)))
+        fail($sformatf("%s: word %h written, though only fetches address it", what, base + word_address_t'(i)));
+  endtask
+
+  // Random messages of every kind between the steps of a sequence, on
+  // words of their own. Messages to one word run one after another, so
+  // traffic that runs beside them would wait behind them all the same.
+  task automatic next_step();
+    int pick;
+    for (int n = random_range(0, 3); n > 0; n--) begin
+      wait_rx_below(4);
+      pick = stimulus.pick_profile();
+      if (pick >= 0) stimulus.random_message(stimulus.profiles[pick], 10, 3);
+    end
+    wait_rx_below(4);
+  endtask
+
+  function automatic void scenario_done(string name, longint first_message, longint first_read);
+    $display("fetch: %s, %0d messages, %0d fetch reads", name, model.message_count - first_message,
+             fetch_read_count - first_read);
+  endfunction
+
+  // Puts and atomics to one word, with fetches between them, among random
+  // traffic to other words. Each fetch returns what the handlers before it
+  // left, and the atomic after it sees the same value.
+  task automatic fetch_in_traffic(input int fetch, input int fetch_add, input int exclusive_or, input int swap,
+                                  input int put, input word_address_t base);
+    logic [63:0]   words [];
+    logic [63:0]   value;
+    word_address_t address;
+    string         where;
+
+    words = stimulus.random_words(4);
+    set_back_pressure(80);
+    cache_in_order = 0;
+    cache_latency_min = 5;
+    cache_latency_max = 40;
+    host_mode = HOST_RANDOM;
+    for (int round = 0; round < 8; round++) begin
+      address = base + word_address_t'(8 * round);
+      where   = $sformatf("round %0d", round);
+
+      next_step();
+      foreach (words[i]) words[i] = random64();
+      value = words[0];
+      expect_reply(queue_message(put[7:0], 1, 8 * round, 1, words, 0, 0), STATUS_DONE, 64'd0, address,
+                   {where, " put"});
+
+      next_step();
+      foreach (words[i]) words[i] = random64();
+      expect_reply(queue_message(fetch_add[7:0], 1, 8 * round, 1, words, 0, 0), STATUS_DONE, value, address,
+                   {where, " fetch-add after the put"});
+      value += words[0];
+
+      next_step();
+      expect_reply(queue_message(fetch[7:0], 1, 8 * round, 1, words, 0, 0), STATUS_DONE, value, address,
+                   {where, " fetch after the fetch-add"});
+
+      next_step();
+      foreach (words[i]) words[i] = random64();
+      expect_reply(queue_message(exclusive_or[7:0], 1, 8 * round, 1, words, 0, 0), STATUS_DONE, value,
+                   address, {where, " xor after the fetch"});
+      value ^= words[0];
+
+      next_step();
+      expect_reply(queue_message(fetch[7:0], 1, 8 * round, 1, words, 0, 0), STATUS_DONE, value, address,
+                   {where, " first of two fetches"});
+      expect_reply(queue_message(fetch[7:0], 1, 8 * round, 0, words, 0, 0), STATUS_DONE, value, address,
+                   {where, " second of two fetches"});
+
+      next_step();
+      foreach (words[i]) words[i] = random64();
+      expect_reply(queue_message(swap[7:0], 1, 8 * round, 1, words, 0, 0), STATUS_DONE, value, address,
+                   {where, " swap after two fetches"});
+      value = words[0];
+
+      expect_reply(queue_message(fetch[7:0], 1, 8 * round, 2, words, 0, 0), STATUS_DONE, value, address,
+                   {where, " fetch after the swap"});
+      foreach (words[i]) words[i] = random64();
+      expect_reply(queue_message(put[7:0], 1, 8 * round, 1, words, 0, 0), STATUS_DONE, 64'd0, address,
+                   {where, " put after the fetch"});
+      value = words[0];
+      expect_reply(queue_message(fetch[7:0], 1, 8 * round, 1, words, 0, 0), STATUS_DONE, value, address,
+                   {where, " fetch after the second put"});
+      next_step();
+    end
+    wait_quiet(5000);
+    check_replies();
+  endtask
+
+  // A fetch right behind a compare-and-swap to its word, failed or not, with
+  // the request port stalled around the compare-and-swap's response, then a
+  // fetch-add that must see the word as the compare-and-swap left it
+  task automatic fetch_after_compare(input int fetch, input int compare, input int fetch_add,
+                                     input word_address_t base);
+    logic [63:0]   words [];
+    logic [63:0]   value;
+    logic [63:0]   stored;
+    word_address_t address;
+    longint        word;
+    int            latency;
+    int            latencies [2] = '{1, 12};
+    string         where;
+
+    words = new[4];
+    set_back_pressure(100);
+    cache_in_order = 1;
+    host_mode = HOST_PROMPT;
+    word = 0;
+    foreach (latencies[l]) begin
+      latency = latencies[l];
+      cache_latency_min = latency;
+      cache_latency_max = latency;
+      for (int success = 0; success < 2; success++)
+        for (int offset = -2; offset <= 2; offset++)
+          for (int length = 0; length <= 2; length++) begin
+            word    = 32 + (word + 3) % 32;
+            address = base + word_address_t'(word);
+            where   = $sformatf("latency %0d, stall at %0d for %0d", latency, offset, length);
+            value   = cache_peek(address);
+            words[0] = success ? value : value + 64'd1;
+            words[1] = random64();
+            stored   = success ? words[1] : value;
+            expect_reply(queue_message(compare[7:0], 1, word, 1, words, 0, 0),
+                         success ? STATUS_DONE : STATUS_COMPARE_FAIL, value, address,
+                         {where, success ? ": compare-and-swap" : ": failed compare-and-swap"});
+            if (chance(50))
+              void'(queue_message(fetch[7:0], 0, word, random_range(0, 2), words, 0, 0));
+            else
+              expect_reply(queue_message(fetch[7:0], 1, word, random_range(0, 2), words, 0, 0), STATUS_DONE, stored,
+                           address, {where, ": fetch after the compare-and-swap"});
+            words[0] = 64'd1;
+            expect_reply(queue_message(fetch_add[7:0], 1, word, 1, words, 0, 0), STATUS_DONE, stored, address,
+                         {where, ": fetch-add after the fetch"});
+            watch_word   = address;
+            watch_offset = latency + offset;
+            watch_length = length;
+            watch_armed  = (length > 0);
+            wait_quiet(500);
+            if (cache_peek(address) !== stored + 64'd1)
+              fail($sformatf("%s: word %h holds %h, expected %h", where, address, cache_peek(address),
+                             stored + 64'd1));
+          end
+    end
+    check_replies();
+  endtask
+
+  // Fetches with and without a reply and with 0 to 3 argument beats, inside
+  // their window and beyond it, and with a window of no words
+  task automatic fetch_replies_and_windows(input int narrow, input int closed, input word_address_t base);
+    logic [63:0]   words [];
+    word_address_t address;
+    int            window_errors;
+    int            format_errors;
+    string         where;
+
+    words = stimulus.random_words(8);
+    set_back_pressure(100);
+    host_mode = HOST_PROMPT;
+    cache_latency_min = 10;
+    cache_latency_max = 10;
+    wait_quiet(500);
+    clear_counters();
+    window_errors = 0;
+    format_errors = 0;
+    for (int reply = 0; reply < 2; reply++)
+      for (int beats = 0; beats < 4; beats++) begin
+        foreach (words[i]) words[i] = random64();
+        address = base + word_address_t'(beats);
+        where   = $sformatf("fetch with %0d argument beats", beats);
+        if (reply) begin
+          expect_reply(queue_message(narrow[7:0], 1, beats, beats, words, 0, 0), STATUS_DONE,
+                       cache_peek(address), address, {where, " in its window"});
+          expect_reply(queue_message(narrow[7:0], 1, 4 + beats, beats, words, 0, 0), STATUS_WINDOW_ERROR, 64'd0,
+                       '0, {where, " just beyond its window"});
+          expect_reply(queue_message(narrow[7:0], 1, 64'h1FFF_FFFF, beats, words, 0, 0), STATUS_WINDOW_ERROR,
+                       64'd0, '0, {where, " at the last offset"});
+          expect_reply(queue_message(closed[7:0], 1, 0, beats, words, 0, 0), STATUS_WINDOW_ERROR, 64'd0, '0,
+                       {where, " in a window of no words"});
+        end else begin
+          void'(queue_message(narrow[7:0], 0, beats, beats, words, 0, 0));
+          void'(queue_message(narrow[7:0], 0, 4 + beats, beats, words, 0, 0));
+          void'(queue_message(narrow[7:0], 0, 64'h1FFF_FFFF, beats, words, 0, 0));
+          void'(queue_message(closed[7:0], 0, 0, beats, words, 0, 0));
+        end
+        window_errors += 3;
+        if (beats == 3) format_errors += 4;
+      end
+    wait_quiet(2000);
+    check_replies();
+    check_unwritten(base, 4, "fetches with and without a reply");
+    counter_expect(COUNTER_HANDLER, 0, "fetches alone");
+    counter_expect(COUNTER_WINDOW, window_errors, $sformatf("%0d fetches beyond their window", window_errors));
+    counter_expect(COUNTER_FORMAT, format_errors, $sformatf("%0d fetches with 3 argument beats", format_errors));
+    check_counters();
+  endtask
+
+  // Operation 15 stays a handler error, also in a window of no words, and
+  // fetches among its messages count nowhere
+  task automatic reserved_operation(input int reserved, input int reserved_closed, input int invalid,
+                                    input int fetch, input word_address_t base);
+    logic [63:0] words [];
+    int          handler_errors;
+    int          fetches;
+
+    words = stimulus.random_words(8);
+    wait_quiet(500);
+    clear_counters();
+    handler_errors = 0;
+    fetches = 0;
+    for (int n = 0; n < 4; n++) begin
+      foreach (words[i]) words[i] = random64();
+      expect_reply(queue_message(reserved[7:0], 1, n, n % 3, words, 0, 0), STATUS_HANDLER_ERROR, 64'd0, '0,
+                   "operation 15");
+      void'(queue_message(reserved[7:0], 0, n, 1, words, 0, 0));
+      expect_reply(queue_message(fetch[7:0], 1, n, 1, words, 0, 0), STATUS_DONE, cache_peek(base + word_address_t'(n)),
+                   base + word_address_t'(n), "fetch among handler errors");
+      void'(queue_message(fetch[7:0], 0, n, 0, words, 0, 0));
+      expect_reply(queue_message(reserved_closed[7:0], 1, n, 1, words, 0, 0), STATUS_HANDLER_ERROR, 64'd0, '0,
+                   "operation 15 in a window of no words");
+      handler_errors += 3;
+      fetches += 2;
+    end
+    expect_reply(queue_message(invalid[7:0], 1, 0, 1, words, 0, 0), STATUS_HANDLER_ERROR, 64'd0, '0,
+                 "invalid kind");
+    handler_errors++;
+    wait_quiet(2000);
+    check_replies();
+    counter_expect(COUNTER_HANDLER, handler_errors,
+                   $sformatf("%0d handler errors and %0d fetches", handler_errors, fetches));
+    counter_expect(COUNTER_WINDOW, 0, "operation 15 in a window of no words");
+    check_counters();
+  endtask
+
+  // Fetches with one argument beat at full rate, measured as the workload
+  // measures atomics
+  task automatic fetch_rate(input word_address_t base);
+    int     fetches [];
+    real    rate;
+    real    rate_limit;
+    longint writes_before;
+
+    fetches = new[4];
+    foreach (fetches[i]) begin
+      fetches[i] = new_handler();
+      write_descriptor(fetches[i], descriptor(KIND_ATOMIC, OP_FETCH, 4096, base));
+    end
+    set_back_pressure(100);
+    cache_in_order = 1;
+    host_mode = HOST_PROMPT;
+    wait_quiet(1000);
+    writes_before = write_count;
+    atomic_stream(2000, 0, fetches, 62, rate);
+    $display("FIGURE fetch_cycles_per_op %0.3f", rate);
+    rate_limit = (64.0 / DEPTH > 2.0) ? 64.0 / DEPTH : 2.0;
+    if (rate > rate_limit + 0.001)
+      fail($sformatf("fetches every %0.3f cycles at latency 62, %0.3f expected from %0d entries", rate, rate_limit,
+                     DEPTH));
+    if (write_count != writes_before)
+      fail($sformatf("%0d write requests during a stream of fetches alone", write_count - writes_before));
+    check_unwritten(base, 2000, "fetch stream");
+  endtask
+
+  // Core reset with fetches in flight, and a fetch whose header handshake is
+  // in the first cycle after the reset
+  task automatic fetch_core_reset(input int host, input word_address_t base);
+    int            fetch;
+    int            fetch_add;
+    logic [63:0]   words [];
+    logic [15:0]   first_id;
+    word_address_t first_word;
+    int            in_flight;
+    bit            found;
+    bit            done;
+
+    fetch     = new_handler();
+    fetch_add = new_handler();
+    write_descriptor(fetch,     descriptor(KIND_ATOMIC, OP_FETCH, 64, base));
+    write_descriptor(fetch_add, descriptor(KIND_ATOMIC, 0, 64, base + 49'd64));
+    words = stimulus.random_words(8);
+    set_back_pressure(85);
+    cache_in_order = 0;
+    cache_latency_min = 30;
+    cache_latency_max = 60;
+    host_mode = HOST_RANDOM;
+    host_delay_max = 10;
+    done = 0;
+    fork
+      while (!done) begin
+        wait_rx_below(3);
+        if (done) break;
+        foreach (words[i]) words[i] = random64();
+        case (random_range(0, 5))
+          0: void'(queue_message(fetch_add[7:0], chance(50), random_range(0, 63), 1, words, 0, 0));
+          1: void'(queue_message(host[7:0], 0, 0, random_range(0, 2), words, 0, 0));
+          default: void'(queue_message(fetch[7:0], chance(50), random_range(0, 63), random_range(0, 2), words, 0, 0));
+        endcase
+      end
+      begin
+        wait_cycles(200);
+        host_ntf_hold = 1;
+        wait_cycles(20);
+        in_flight = 0;
+        foreach (fetch_reads[tag]) if (fetch_reads[tag].valid && fetch_reads[tag].holding) in_flight++;
+        $display("core reset with %0d fetch reads unanswered", in_flight);
+        if (in_flight == 0) fail("bench: no fetch in flight at the core reset");
+        done = 1;
+        @(posedge clk);
+        #(period_ns / 3.0);
+        rst_n = 1'b0;
+        while (core_active) @(posedge clk);
+        wait_cycles(10);
+        host_ntf_hold = 0;
+        set_back_pressure(100);
+        stimulus.beats.delete();
+        if (rx_presenting) begin
+          rx_valid_q <= 1'b0;
+          rx_presenting = 0;
+        end
+        first_word = base + word_address_t'(17);
+        foreach (words[i]) words[i] = random64();
+        first_id = queue_message(fetch[7:0], 1, 17, 1, words, 0, 0);
+        wait_cycles(3);
+        @(posedge clk);
+        #(period_ns / 3.0);
+        rst_n = 1'b1;
+        wait_core_out_of_reset();
+      end
+    join
+    wait_quiet(3000);
+
+    found = 0;
+    foreach (model.messages[i])
+      if (model.messages[i].message_id() == first_id) begin
+        found = 1;
+        if (model.messages[i].header_cycle != core_resumed_cycle)
+          fail($sformatf("fetch header taken in cycle %0d, the first cycle after the core reset is %0d",
+                         model.messages[i].header_cycle, core_resumed_cycle));
+      end
+    if (!found) fail("fetch header offered for the first cycle after the core reset was never taken");
+    expect_reply(first_id, STATUS_DONE, cache_peek(first_word), first_word,
+                 "fetch from the first cycle after the core reset");
+    check_replies();
+    check_unwritten(base, 64, "fetches cut by a core reset");
+    check_counters();
+  endtask
+
+  task automatic test_fetch();
+    word_address_t base;
+    int            fetch;
+    int            fetch_add;
+    int            exclusive_or;
+    int            swap;
+    int            compare;
+    int            put;
+    int            narrow;
+    int            closed;
+    int            reserved;
+    int            reserved_closed;
+    int            invalid;
+    int            host;
+    longint        messages;
+    longint        reads;
+
+    cycle_limit = 40000;
+    start_run();
+    reply_log_armed = 1;
+    base = random_base();
+    fetch           = new_handler();
+    fetch_add       = new_handler();
+    exclusive_or    = new_handler();
+    swap            = new_handler();
+    compare         = new_handler();
+    put             = new_handler();
+    narrow          = new_handler();
+    closed          = new_handler();
+    reserved        = new_handler();
+    reserved_closed = new_handler();
+    invalid         = new_handler();
+    host            = new_handler();
+    write_descriptor(fetch,           descriptor(KIND_ATOMIC, OP_FETCH, 64, base));
+    write_descriptor(fetch_add,       descriptor(KIND_ATOMIC, 0, 64, base));
+    write_descriptor(exclusive_or,    descriptor(KIND_ATOMIC, 5, 64, base));
+    write_descriptor(swap,            descriptor(KIND_ATOMIC, 1, 64, base));
+    write_descriptor(compare,         descriptor(KIND_ATOMIC, 2, 64, base));
+    write_descriptor(put,             descriptor(KIND_PUT, 0, 64, base));
+    write_descriptor(narrow,          descriptor(KIND_ATOMIC, OP_FETCH, 4, base + 49'd1000));
+    write_descriptor(closed,          descriptor(KIND_ATOMIC, OP_FETCH, 0, base + 49'd1000));
+    write_descriptor(reserved,        descriptor(KIND_ATOMIC, OP_RESERVED, 64, base));
+    write_descriptor(reserved_closed, descriptor(KIND_ATOMIC, OP_RESERVED, 0, base));
+    write_descriptor(invalid,         descriptor(KIND_INVALID, OP_FETCH, 64, base));
+    write_descriptor(host,            descriptor(KIND_HOST, 0, 0, '0));
+
+    // Background traffic of every kind on its own words
+    stimulus.mixed_profiles(16);
+    commit_profiles();
+
+    messages = model.message_count;
+    reads    = fetch_read_count;
+    fetch_in_traffic(fetch, fetch_add, exclusive_or, swap, put, base);
+    scenario_done("puts and atomics around fetches in mid-traffic", messages, reads);
+
+    messages = model.message_count;
+    reads    = fetch_read_count;
+    fetch_after_compare(fetch, compare, fetch_add, base);
+    scenario_done("fetches after compare-and-swaps", messages, reads);
+
+    messages = model.message_count;
+    reads    = fetch_read_count;
+    fetch_replies_and_windows(narrow, closed, base + 49'd1000);
+    scenario_done("replies and window errors", messages, reads);
+
+    messages = model.message_count;
+    reads    = fetch_read_count;
+    reserved_operation(reserved, reserved_closed, invalid, fetch, base);
+    scenario_done("operation 15 and the handler error count", messages, reads);
+
+    messages = model.message_count;
+    reads    = fetch_read_count;
+    fetch_rate(base + 49'h10000);
+    scenario_done("full rate", messages, reads);
+
+    messages = model.message_count;
+    reads    = fetch_read_count;
+    fetch_core_reset(host, base + 49'd2000);
+    scenario_done("core reset", messages, reads);
+    end_checks();
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2838,6 +3418,7 @@
       "reset_commit":    test_reset_commit();
       "reg_first_cycle": test_reg_first_cycle();
       "input_delay":     test_input_delay();
+      "fetch":           test_fetch();
       default:       fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
--- a/tb/ame_tb_pkg.sv
+++ b/tb/ame_tb_pkg.sv
@@ -240,7 +240,7 @@
       words     = new[8];
       foreach (words[i]) words[i] = operand();
       if (kind == KIND_ATOMIC) begin
-        if (window == 0 || (op < 14 && random.chance(error_percent))) offset = window + random.range(0, 3);
+        if (window == 0 || (op != 15 && random.chance(error_percent))) offset = window + random.range(0, 3);
         else offset = random.range(0, int'(window) - 1);
         address = value[112:64] + word_address_t'(offset);
         if (op == 2 && random.chance(60)) words[0] = model.peek(address);

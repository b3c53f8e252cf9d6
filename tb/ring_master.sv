// Register ring around the block, with own requests, foreign packets and output checks.
module ring_master
  import cowbell_tb_pkg::*;
(
  input  logic        clk,
  output logic        rst_n,
  output logic        in_valid,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic [31:0] out_data
);

  random_stream rng = new(500);

  longint cycle = 0;
  int     low_edges = 0;
  int     pulse_edges = 0;
  int     high_edges = 0;

  // SENDING
  logic [31:0] send_header[$];
  logic [31:0] send_data[$];
  bit          send_own[$];
  bit          second_word = 0;
  logic [31:0] second_data = '0;
  bit          second_own = 0;

  // OWN REQUEST
  bit          own_pending = 0;
  bit          own_sent = 0;
  bit          own_answered = 0;
  bit          own_lost = 0;
  logic [9:0]  own_addr = '0;
  logic [1:0]  own_type = '0;
  logic [31:0] own_data = '0;
  int          own_first_cycle = 0;     // edges after the ring reset rose when the request went out
  realtime     own_header_time = 0;     // edge that put the request's header on ring_in
  realtime     own_response_time = 0;   // edge that took the response's header from ring_out
  int          responses = 0;

  // EXPECTED PASSING WORDS
  logic [31:0] pass_word[$];
  longint      pass_due[$];
  longint      last_out = -10;
  longint      response_cycle = -10;
  longint      earlier_response_cycle = -10;

  // OUTPUT PACKETS
  bit          expect_second = 0;
  bit          second_is_own = 0;

  int          passed = 0;

  function automatic logic [31:0] header(logic [1:0] kind, logic [5:0] node, logic [9:0] addr);
    return {kind, node, 12'h000, addr, 2'b00};
  endfunction

  function automatic void foreign_packet();
    logic [1:0] kind;
    logic [5:0] node;
    logic [9:0] addr;
    kind = 2'(rng.word());
    node = 6'(rng.word());
    addr = 10'(rng.word());
    if (kind < 2 && node == RING_NODE)
      node = RING_NODE + 6'd1;
    // Responses addressed to this node use word addresses that own requests never use.
    if (kind >= 2 && node == RING_NODE)
      addr = 10'h200 | addr[7:0];
    // Reserved bits of passing packets are set now and then, and must pass unchanged.
    send_header.push_back(header(kind, node, addr) | (rng.chance(20) ? rng.word() & 32'h00FFF003 : 32'h0));
    send_data.push_back(rng.word());
    send_own.push_back(0);
  endfunction

  // MONITOR
  function automatic void check_passing(logic [31:0] word);
    logic [31:0] expected;
    longint      due;
    longint      slot;
    if (pass_word.size() == 0) begin
      bench_error($sformatf("ring output word 0x%08h was neither a passing word nor an own response",
                            word));
      return;
    end
    expected = pass_word.pop_front();
    due = pass_due.pop_front();
    if (word !== expected)
      bench_error($sformatf("ring passed 0x%08h where 0x%08h was due", word, expected));

    // Passing words keep their order and leave at the first cycle that neither an earlier word
    // nor an own response takes. A response may only start when no passing word is waiting.
    slot = due > last_out + 1 ? due : last_out + 1;
    if (slot == response_cycle || slot == earlier_response_cycle)
      bench_error($sformatf("an own response went out while ring word 0x%08h was waiting", word));
    while (slot == response_cycle || slot == response_cycle + 1 ||
           slot == earlier_response_cycle || slot == earlier_response_cycle + 1)
      slot++;
    if (cycle != slot)
      bench_error($sformatf("ring word 0x%08h passed %0d cycles after it arrived, expected %0d",
                            word, cycle - due + 2, slot - due + 2));
    last_out = cycle;
    passed++;
  endfunction

  function automatic void monitor();
    if (!out_valid) begin
      if (expect_second)
        bench_error("ring output packet ended after its header");
      expect_second = 0;
    end else if (expect_second) begin
      if (second_is_own) begin
        own_data = out_data;
        own_answered = 1;
      end else begin
        check_passing(out_data);
      end
      expect_second = 0;
    end else if (own_sent && !own_answered && out_data[29:24] == RING_NODE &&
                 out_data[31:30] >= RING_RESPONSE && out_data[11:2] == own_addr &&
                 (pass_word.size() == 0 || pass_word[0] != out_data)) begin
      if (out_data[23:12] != '0 || out_data[1:0] != '0)
        bench_error($sformatf("ring response header 0x%08h has reserved bits set", out_data));
      own_type = out_data[31:30];
      own_response_time = $realtime;
      earlier_response_cycle = response_cycle;
      response_cycle = cycle;
      second_is_own = 1;
      expect_second = 1;
      responses++;
    end else begin
      check_passing(out_data);
      second_is_own = 0;
      expect_second = 1;
    end
    if (pass_due.size() > 0 && pass_due[0] + 2 < cycle) begin
      bench_error($sformatf("ring word 0x%08h did not pass", pass_word[0]));
      void'(pass_word.pop_front());
      void'(pass_due.pop_front());
    end
  endfunction

  // DRIVER
  task automatic drive();
    if (!rst_n || high_edges < 2) begin
      in_valid <= 0;
      return;
    end
    if (second_word) begin
      in_valid <= 1;
      in_data <= second_data;
      if (!second_own) begin
        pass_word.push_back(second_data);
        pass_due.push_back(cycle + 3);
      end
      second_word = 0;
      return;
    end
    if (cfg.ring_foreign_percent > 0 && send_header.size() < 2 && rng.chance(cfg.ring_foreign_percent))
      foreign_packet();
    if (send_header.size() > 0 && (send_own[0] || rng.chance(60))) begin
      in_valid <= 1;
      in_data <= send_header[0];
      second_word = 1;
      second_data = send_data[0];
      second_own = send_own[0];
      if (send_own[0]) begin
        own_sent = 1;
        own_first_cycle = high_edges;
        own_header_time = $realtime;
      end else begin
        pass_word.push_back(send_header[0]);
        pass_due.push_back(cycle + 3);
      end
      void'(send_header.pop_front());
      void'(send_data.pop_front());
      void'(send_own.pop_front());
    end else begin
      in_valid <= 0;
      in_data <= cfg.ring_foreign_percent > 0 ? rng.word() : 32'h0;
    end
  endtask

  // The ring reset drops every word on its way and the response of the access in flight.
  function automatic void reset_state();
    send_header.delete();
    send_data.delete();
    send_own.delete();
    second_word = 0;
    pass_word.delete();
    pass_due.delete();
    expect_second = 0;
    if (own_pending) begin
      own_lost = 1;
      own_sent = 0;
    end
  endfunction

  initial begin
    rst_n = 0;
    in_valid = 0;
    in_data = '0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_edges++;
      pulse_edges = low_edges;
      high_edges = 0;
      if (low_edges >= 4 && out_valid !== 1'b0)
        bench_error("ring_out_valid is high in ring reset");
      reset_state();
    end else begin
      low_edges = 0;
      if (high_edges < 1000000)
        high_edges++;
      if (high_edges > 2)
        monitor();
      else if (pulse_edges + high_edges >= 4 && out_valid !== 1'b0)
        bench_error("ring_out_valid is high as the ring reset ends");
    end
    drive();
  end

  // ACCESSES
  // One request to this node at a time; the caller sees type 2 or 3, or lost set by a ring reset.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [1:0] kind, output logic [31:0] value, output bit lost);
    int waited;
    while (own_pending)
      @(posedge clk);
    own_pending = 1;
    own_sent = 0;
    own_answered = 0;
    own_lost = 0;
    own_addr = addr[11:2];
    send_header.push_front(header(write ? RING_WRITE : RING_READ, RING_NODE, addr[11:2]));
    send_data.push_front(data);
    send_own.push_front(1);
    waited = 0;
    while (!own_answered && !own_lost && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    kind = own_type;
    value = own_data;
    lost = own_lost;
    if (!own_answered && !own_lost) begin
      bench_error($sformatf("ring %s of 0x%03h got no response", write ? "write" : "read", addr));
      kind = RING_ERROR;
      value = 'x;
    end
    own_pending = 0;
    own_sent = 0;
  endtask

  // The ring reset pin changes between edges, as an asynchronous pin may.
  task automatic release_reset();
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic assert_reset();
    @(negedge clk);
    rst_n = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Two requests back to back: the second arrives before the first is answered and is dropped.
  task automatic access_pair(input logic [11:0] first_addr, input logic [11:0] second_addr,
                             input logic [31:0] second_data, output logic [1:0] kind,
                             output logic [31:0] value);
    bit lost;
    while (own_pending)
      @(posedge clk);
    send_header.push_front(header(RING_WRITE, RING_NODE, second_addr[11:2]));
    send_data.push_front(second_data);
    send_own.push_front(1);
    own_pending = 0;
    access(0, first_addr, 32'h0, kind, value, lost);
  endtask

endmodule

// Acceptance-to-bank-write latency of isolated events, bound into edu_top beside the testbench

module event_latency_probe #(
  parameter int QUIET = 32,
  parameter int GIVE_UP = 64
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 accept,
  input logic [5:0]           element,
  input logic [3:0]           partition_quiet,
  input logic [3:0]           draining,
  input logic [3:0]           selected,
  input logic [3:0][1:0]      best_quad,
  input logic [3:0][3:0]      best_beam,
  input logic [3:0][1:0]      second_quad,
  input logic [3:0][3:0]      second_beam,
  input logic [3:0][4:0]      second_inc,
  input logic [3:0][6:0]      update_pixel,
  input logic [3:0]           update_half,
  input logic [3:0][3:0]      writes,
  input logic [3:0][3:0][8:0] write_addr
);

  // An event is timed when every partition is idle as it is accepted, no other event was
  // accepted in the QUIET cycles before it, and nothing else is accepted, drained or written
  // until its last bank write. Its writes are the best update and, unless the share is zero,
  // the second, each in the bank of its own beam's quadrant. The selector's output register
  // in the event's own partition names both. Edges are counted from the accepting edge.
  localparam int BEST = 0;
  localparam int SECOND = 1;
  localparam int LOCAL = 0;
  localparam int REMOTE = 1;

  int unsigned cycle;
  int unsigned last_accept;
  int unsigned start;
  bit          seen_accept;
  bit          pending;
  bit          have_selection;
  logic [1:0]  source;
  bit [1:0]    expected;
  int unsigned written [2];
  logic [1:0]  target_quad [2];
  logic [1:0]  target_bank [2];
  logic [8:0]  target_addr [2];

  int unsigned events;
  int unsigned shortest;
  int unsigned longest;
  int unsigned interrupted;
  int unsigned unfinished;
  int unsigned kind_writes [2][2];
  int unsigned kind_shortest [2][2];
  int unsigned kind_longest [2][2];

  initial begin
    cycle = 0;
    seen_accept = 0;
    pending = 0;
    events = 0;
    shortest = 0;
    longest = 0;
    interrupted = 0;
    unfinished = 0;
    for (int update = 0; update < 2; update++) begin
      for (int place = 0; place < 2; place++) begin
        kind_writes[update][place] = 0;
        kind_shortest[update][place] = 0;
        kind_longest[update][place] = 0;
      end
    end
  end

  function automatic logic [8:0] word_address(logic half, logic [3:0] beam, logic [6:0] pixel);
    return {half, beam[3], beam[1], pixel[6:1]};
  endfunction

  task automatic record();
    int unsigned last;
    int place;
    last = 0;
    for (int update = 0; update < 2; update++) begin
      if (expected[update]) begin
        place = (target_quad[update] == source) ? LOCAL : REMOTE;
        kind_writes[update][place]++;
        if (kind_shortest[update][place] == 0 || written[update] < kind_shortest[update][place])
          kind_shortest[update][place] = written[update];
        if (written[update] > kind_longest[update][place])
          kind_longest[update][place] = written[update];
        if (written[update] > last)
          last = written[update];
      end
    end
    events++;
    if (shortest == 0 || last < shortest) shortest = last;
    if (last > longest) longest = last;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      if (pending) interrupted++;
      pending = 0;
    end else begin
      if (pending) begin
        bit foreign;
        bit matched;

        // Both updates of the event, from its partition's selector
        if (!have_selection && selected[source] === 1'b1) begin
          have_selection = 1;
          expected = {second_inc[source] != 5'd0, 1'b1};
          target_quad[BEST] = best_quad[source];
          target_quad[SECOND] = second_quad[source];
          target_bank[BEST] = {best_beam[source][2], best_beam[source][0]};
          target_bank[SECOND] = {second_beam[source][2], second_beam[source][0]};
          target_addr[BEST] = word_address(update_half[source], best_beam[source], update_pixel[source]);
          target_addr[SECOND] = word_address(update_half[source], second_beam[source], update_pixel[source]);
        end

        // Bank writes at this edge
        foreign = 0;
        for (int quad = 0; quad < 4; quad++) begin
          for (int bank = 0; bank < 4; bank++) begin
            if (writes[quad][bank] === 1'b1) begin
              matched = 0;
              for (int update = 0; update < 2; update++) begin
                if (!matched && have_selection && expected[update] && written[update] == 0
                    && target_quad[update] == 2'(quad) && target_bank[update] == 2'(bank)
                    && target_addr[update] === write_addr[quad][bank]) begin
                  written[update] = cycle - start;
                  matched = 1;
                end
              end
              if (!matched) foreign = 1;
            end
          end
        end

        if (foreign || draining !== 4'h0) begin
          interrupted++;
          pending = 0;
        end else if (have_selection && written[BEST] != 0 && (!expected[SECOND] || written[SECOND] != 0)) begin
          record();
          pending = 0;
        end else if (accept || cycle - start > GIVE_UP) begin
          if (accept) interrupted++;
          else unfinished++;
          pending = 0;
        end
      end

      if (accept) begin
        if (!pending && (!seen_accept || cycle - last_accept > QUIET) && partition_quiet === 4'hF
            && draining === 4'h0) begin
          pending = 1;
          start = cycle;
          source = {element[5], element[2]};
          have_selection = 0;
          written[BEST] = 0;
          written[SECOND] = 0;
        end
        seen_accept = 1;
        last_accept = cycle;
      end
    end
  end

  final begin
    $display("EVENT LATENCY %0d events, %0d to %0d cycles to the last bank write", events, shortest, longest);
    for (int update = 0; update < 2; update++) begin
      for (int place = 0; place < 2; place++) begin
        $display("EVENT LATENCY %s %s update: %0d writes, %0d to %0d cycles",
                 update == BEST ? "best" : "second", place == LOCAL ? "local" : "remote",
                 kind_writes[update][place], kind_shortest[update][place], kind_longest[update][place]);
      end
    end
    $display("EVENT LATENCY %0d isolated events not timed, %0d interrupted and %0d unfinished",
             interrupted + unfinished, interrupted, unfinished);
  end

endmodule

bind edu_top event_latency_probe u_event_latency_probe (
  .clk             (core_clk),
  .rst_n           (core_rst_n),
  .accept          (s_evt_tvalid && s_evt_tready),
  .element         (s_evt_tdata[5:0]),
  .partition_quiet ({u_quad3.quiet, u_quad2.quiet, u_quad1.quiet, u_quad0.quiet}),
  .draining        ({u_quad3.drain_active, u_quad2.drain_active, u_quad1.drain_active, u_quad0.drain_active}),
  .selected        ({u_quad3.update_valid, u_quad2.update_valid, u_quad1.update_valid, u_quad0.update_valid}),
  .best_quad       ({u_quad3.best_quad, u_quad2.best_quad, u_quad1.best_quad, u_quad0.best_quad}),
  .best_beam       ({u_quad3.best_beam, u_quad2.best_beam, u_quad1.best_beam, u_quad0.best_beam}),
  .second_quad     ({u_quad3.second_quad, u_quad2.second_quad, u_quad1.second_quad, u_quad0.second_quad}),
  .second_beam     ({u_quad3.second_beam, u_quad2.second_beam, u_quad1.second_beam, u_quad0.second_beam}),
  .second_inc      ({u_quad3.second_inc, u_quad2.second_inc, u_quad1.second_inc, u_quad0.second_inc}),
  .update_pixel    ({u_quad3.update_pixel, u_quad2.update_pixel, u_quad1.update_pixel, u_quad0.update_pixel}),
  .update_half     ({u_quad3.update_half, u_quad2.update_half, u_quad1.update_half, u_quad0.update_half}),
  .writes          ({u_quad3.update_write, u_quad2.update_write, u_quad1.update_write, u_quad0.update_write}),
  .write_addr      ({u_quad3.g_bank[3].u_bank.s2_addr, u_quad3.g_bank[2].u_bank.s2_addr,
                     u_quad3.g_bank[1].u_bank.s2_addr, u_quad3.g_bank[0].u_bank.s2_addr,
                     u_quad2.g_bank[3].u_bank.s2_addr, u_quad2.g_bank[2].u_bank.s2_addr,
                     u_quad2.g_bank[1].u_bank.s2_addr, u_quad2.g_bank[0].u_bank.s2_addr,
                     u_quad1.g_bank[3].u_bank.s2_addr, u_quad1.g_bank[2].u_bank.s2_addr,
                     u_quad1.g_bank[1].u_bank.s2_addr, u_quad1.g_bank[0].u_bank.s2_addr,
                     u_quad0.g_bank[3].u_bank.s2_addr, u_quad0.g_bank[2].u_bank.s2_addr,
                     u_quad0.g_bank[1].u_bank.s2_addr, u_quad0.g_bank[0].u_bank.s2_addr})
);

// ============================================================================
// queue_manager.sv : queue-manager model driving head events
// ============================================================================

package queue_manager_model;

  localparam longint ENDLESS = 64'd1 << 40;

  typedef enum int {VIEW_EMPTY, VIEW_PENDING, VIEW_HELD} view_t;
  typedef enum int {SHOW_NONE, SHOW_ANSWER, SHOW_ANNOUNCEMENT} show_t;

  class queue_manager;

    longint    backlog       [128];
    int        length_min    [128];
    int        length_max    [128];
    view_t     view          [128];
    int        delay_min;
    int        delay_max;
    bit        stopped;

    // events waiting for the link, answers and announcements apart
    bit [19:0] answer_data    [$];
    longint    answer_at      [$];
    bit [19:0] announce_data  [$];
    longint    announce_at    [$];
    show_t     showing;

    // cycle in which the answer to the last grant of each queue was first shown
    longint    answer_shown  [128];

    function new();
      delay_min = 0;
      delay_max = 0;
      stopped   = 0;
      for (int q = 0; q < 128; q++) begin
        backlog[q]      = 0;
        length_min[q]   = 32;
        length_max[q]   = 32;
        view[q]         = VIEW_EMPTY;
        answer_shown[q] = -1;
      end
      showing = SHOW_NONE;
    endfunction

    function int next_length(int q);
      return $urandom_range(length_max[q], length_min[q]);
    endfunction

    function void push_answer(bit [19:0] data, longint ready);
      int at = answer_data.size();
      while (at > (showing == SHOW_ANSWER ? 1 : 0) && answer_at[at - 1] > ready)
        at--;
      answer_data.insert(at, data);
      answer_at.insert(at, ready);
    endfunction

    function void announce(int q, longint ready);
      announce_data.push_back({12'(next_length(q)), 1'b1, 7'(q)});
      announce_at.push_back(ready);
      view[q] = VIEW_PENDING;
    endfunction

    // ------------------------------------------------------------ traffic
    function void set_lengths(int q, int shortest, int longest);
      length_min[q] = shortest;
      length_max[q] = longest;
    endfunction

    function void add_frames(int q, longint frames, longint now);
      backlog[q] += frames;
      if (view[q] == VIEW_EMPTY && backlog[q] > 0)
        announce(q, now);
    endfunction

    function void drain(int q);
      backlog[q] = 0;
    endfunction

    // ------------------------------------------------------------ link
    // Answers go first, so a burst of announcements never delays them, but
    // an announcement that has waited 8 cycles goes ahead so it never starves.
    function bit present(longint now, output bit [19:0] data);
      bit answer_ready   = answer_data.size() > 0 && answer_at[0] <= now;
      bit announce_ready = announce_data.size() > 0 && announce_at[0] <= now;
      data = '0;
      if (stopped)
        return 0;
      if (showing == SHOW_NONE) begin
        if (announce_ready && (!answer_ready || now - announce_at[0] >= 8))
          showing = SHOW_ANNOUNCEMENT;
        else if (answer_ready)
          showing = SHOW_ANSWER;
        if (showing == SHOW_ANSWER && answer_shown[int'(answer_data[0][6:0])] < 0)
          answer_shown[int'(answer_data[0][6:0])] = now;
      end
      if (showing == SHOW_ANSWER)
        data = answer_data[0];
      else if (showing == SHOW_ANNOUNCEMENT)
        data = announce_data[0];
      return showing != SHOW_NONE;
    endfunction

    function void transferred(longint now);
      bit [19:0] data;
      int        q;
      if (showing == SHOW_ANSWER) begin
        data = answer_data.pop_front();
        void'(answer_at.pop_front());
      end else begin
        data = announce_data.pop_front();
        void'(announce_at.pop_front());
      end
      showing = SHOW_NONE;
      q = int'(data[6:0]);
      if (data[7]) begin
        view[q] = VIEW_HELD;
      end else begin
        view[q] = VIEW_EMPTY;
        if (backlog[q] > 0)
          announce(q, now + 1);
      end
    endfunction

    // Each grant is answered once, for the granted queue.
    function void grant(int q, longint now);
      longint ready = now + 1 + $urandom_range(delay_max, delay_min);
      if (backlog[q] > 0)
        backlog[q]--;
      if (backlog[q] > 0)
        push_answer({12'(next_length(q)), 1'b1, 7'(q)}, ready);
      else
        push_answer({12'd0, 1'b0, 7'(q)}, ready);
      view[q]         = VIEW_PENDING;
      answer_shown[q] = -1;
    endfunction

    // After a core reset every queue with frames is announced again.
    function void restart(longint cycle0);
      answer_data.delete();
      answer_at.delete();
      announce_data.delete();
      announce_at.delete();
      showing = SHOW_NONE;
      for (int q = 0; q < 128; q++) begin
        view[q]         = VIEW_EMPTY;
        answer_shown[q] = -1;
        if (backlog[q] > 0)
          announce(q, cycle0);
      end
    endfunction

    function int waiting();
      return answer_data.size() + announce_data.size();
    endfunction

  endclass

endpackage

// ============================================================================
// port_logic.sv : egress port model returning packet credits
// ============================================================================

package port_logic_model;

  class port_logic;

    int     buffers   [8];
    int     free      [8];
    longint due       [8][$];
    int     delay_min;
    int     delay_max;
    int     pulse_percent;
    bit     hold;
    bit [7:0] held_ports;
    bit     keep      [8];

    function new();
      delay_min     = 2;
      delay_max     = 6;
      pulse_percent = 100;
      hold          = 0;
      held_ports    = '0;
      for (int p = 0; p < 8; p++) begin
        buffers[p] = 32;
        free[p]    = 0;
        keep[p]    = 0;
      end
    endfunction

    // The port logic gives back every free buffer after a core reset.
    function void restart();
      for (int p = 0; p < 8; p++) begin
        free[p] = buffers[p];
        due[p].delete();
      end
    endfunction

    // A port that keeps its credits never returns them after a grant.
    function void grant(int p, longint now);
      if (!keep[p])
        due[p].push_back(now + $urandom_range(delay_max, delay_min));
    endfunction

    function bit [7:0] pulses(longint now);
      bit [7:0] result = '0;
      for (int p = 0; p < 8; p++) begin
        while (due[p].size() > 0 && due[p][0] <= now) begin
          void'(due[p].pop_front());
          free[p]++;
        end
        if (!hold && !held_ports[p] && free[p] > 0 && $urandom_range(99, 0) < pulse_percent) begin
          result[p] = 1'b1;
          free[p]--;
        end
      end
      return result;
    endfunction

  endclass

endpackage

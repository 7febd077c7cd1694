// ============================================================================
// dcx_fetch_settings.sv : programmable behaviour of one fetch engine
// ============================================================================

package dcx_fetch_settings_pkg;

  class dcx_fetch_settings;

    int latency;
    int width;
    int height;
    int gap_rate;
    int drop_rate;
    int drop_length;
    int queue_limit;
    bit hold_off;
    int stop_credit;
    int stop_length;
    int pause_beat;
    int pause_length;

    function new();
      latency      = 16;
      width        = 16;
      height       = 4;
      gap_rate     = 0;
      drop_rate    = 0;
      drop_length  = 1;
      queue_limit  = 0;
      hold_off     = 0;
      stop_credit  = 0;
      stop_length  = 0;
      pause_beat   = 0;
      pause_length = 0;
    endfunction

  endclass

endpackage

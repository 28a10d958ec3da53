`timescale 1ns/1ps
// Reference model of the Birdwing-SFN protocol and register map, shared by the far node and the checks
package sfn_ref_model;

  // Characters and lane word types
  localparam logic [7:0] K_COMMA = 8'hBC;
  localparam logic [7:0] K_SOF   = 8'hFB;
  localparam logic [7:0] K_EOF   = 8'hFD;
  localparam logic [7:0] K_EOS   = 8'hFE;
  localparam logic [7:0] K_ACK   = 8'h7C;
  localparam logic [7:0] K_NACK  = 8'h9C;
  localparam logic [7:0] K_FCT   = 8'hDC;
  localparam logic [7:0] K_RESTART     = 8'h1C;
  localparam logic [7:0] K_RESTART_ACK = 8'h5C;

  localparam logic [7:0] TYPE_INIT1 = 8'h11;
  localparam logic [7:0] TYPE_INIT2 = 8'h22;
  localparam logic [7:0] TYPE_IDLE  = 8'h33;
  localparam logic [7:0] TYPE_ALIGN = 8'h44;
  localparam logic [7:0] TYPE_SKIP  = 8'h55;

  localparam int FRAME_WORDS     = 64;
  localparam int MAX_OUTSTANDING = 15;
  localparam int POOL_SLOTS      = 16;

  typedef enum logic [4:0] {
    WORD_DATA, WORD_SOF, WORD_EOF, WORD_EOS, WORD_ACK, WORD_NACK, WORD_FCT,
    WORD_INIT1, WORD_INIT2, WORD_IDLE, WORD_ALIGN, WORD_SKIP, WORD_RESTART, WORD_RESTART_ACK, WORD_CODE_ERROR,
    WORD_RETURN, WORD_RETURN_ACK
  } word_kind_t;

  typedef logic [7:0] seq_t;

  typedef enum logic [1:0] {MERGE_ACCEPT, MERGE_DUPLICATE, MERGE_GAP} merge_t;

  // Lane states as LANE_STATUS reports them
  localparam logic [1:0] STATE_RESET      = 2'd0;
  localparam logic [1:0] STATE_STARTED    = 2'd1;
  localparam logic [1:0] STATE_CONNECTING = 2'd2;
  localparam logic [1:0] STATE_ACTIVE     = 2'd3;

  // CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--)
      c = (c[15] ^ value[i]) ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    return c;
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [31:0] value);
    logic [15:0] c;
    c = crc_byte(crc, value[31:24]);
    c = crc_byte(c, value[23:16]);
    c = crc_byte(c, value[15:8]);
    return crc_byte(c, value[7:0]);
  endfunction

  function automatic logic [15:0] crc_close(input logic [15:0] crc, input logic [7:0] seq, input logic last);
    return crc_byte(crc_byte(crc, seq), last ? K_EOF : K_EOS);
  endfunction

  // Lane words are {k[1:0], data[15:0]}
  function automatic logic [17:0] lane_control(input logic [7:0] kind);
    return {2'b01, kind, K_COMMA};
  endfunction

  function automatic word_kind_t lane_kind(input logic [17:0] word);
    if (word[17:16] != 2'b01 || word[7:0] != K_COMMA)
      return WORD_DATA;
    case (word[15:8])
      TYPE_INIT1: return WORD_INIT1;
      TYPE_INIT2: return WORD_INIT2;
      TYPE_IDLE:  return WORD_IDLE;
      TYPE_ALIGN: return WORD_ALIGN;
      TYPE_SKIP:  return WORD_SKIP;
      default:    return WORD_CODE_ERROR;
    endcase
  endfunction

  // A lane word that the interface defines: K only on byte 0, and a K character from the tables
  function automatic bit lane_word_legal(input logic [17:0] word);
    if (word[17])
      return 0;
    if (!word[16])
      return 1;
    if (word[7:0] == K_COMMA)
      return lane_kind(word) != WORD_CODE_ERROR;
    return word[7:0] inside {K_SOF, K_EOF, K_EOS, K_ACK, K_NACK, K_FCT, K_RESTART, K_RESTART_ACK};
  endfunction

  // Link words are {k[3:0], data[31:0]}; lane 2L carries bits 15:0
  function automatic logic [35:0] link_control(input logic [7:0] kchar, input logic [7:0] p, input logic [15:0] q);
    return {4'b0001, q, p, kchar};
  endfunction

  function automatic logic [35:0] sof_word(input logic [2:0] vc);
    return link_control(K_SOF, {5'b0, vc}, 16'h0000);
  endfunction

  function automatic logic [35:0] end_word(input logic last, input logic [7:0] seq, input logic [15:0] crc);
    return link_control(last ? K_EOF : K_EOS, seq, crc);
  endfunction

  function automatic logic [35:0] ack_word(input logic [7:0] seq);
    return link_control(K_ACK, seq, {8'h00, ~seq});
  endfunction

  function automatic logic [35:0] nack_word(input logic [7:0] seq);
    return link_control(K_NACK, seq, {8'h00, ~seq});
  endfunction

  // FCT-type words: the check byte covers the count, P and the K character
  function automatic logic [15:0] credit_check(input logic [7:0] p, input logic [7:0] count);
    return {~(count ^ p ^ K_FCT), count};
  endfunction

  function automatic logic [35:0] fct_word(input logic [2:0] vc, input logic [7:0] count);
    return link_control(K_FCT, {5'b0, vc}, credit_check({5'b0, vc}, count));
  endfunction

  // RETURN and RETURN_ACK share K28.6 with FCT, told apart by P[7:6]. RETURN carries no count.
  function automatic logic [35:0] return_word(input logic [2:0] vc);
    return link_control(K_FCT, {2'b01, 3'b0, vc}, {~({2'b01, 3'b0, vc} ^ K_FCT), 8'h00});
  endfunction

  function automatic logic [35:0] return_ack_word(input logic [2:0] vc, input logic [7:0] count);
    return link_control(K_FCT, {2'b10, 3'b0, vc}, credit_check({2'b10, 3'b0, vc}, count));
  endfunction

  // Restart words: the check byte covers P and the K character
  function automatic logic [35:0] restart_word(input logic [6:0] epoch);
    return link_control(K_RESTART, {1'b0, epoch}, {8'h00, ~{1'b0, epoch} ^ K_RESTART});
  endfunction

  // P holds the answer bit (0 for a report) and the sender's epoch, Q the echo
  function automatic logic [35:0] restart_ack_word(input logic [6:0] epoch, input bit answer, input logic [6:0] echo);
    return link_control(K_RESTART_ACK, {answer, epoch}, {1'b0, echo, ~{answer, epoch} ^ K_RESTART_ACK});
  endfunction

  function automatic logic [35:0] lane_pair(input logic [7:0] kind);
    return {4'b0101, kind, K_COMMA, kind, K_COMMA};
  endfunction

  function automatic word_kind_t link_kind(input logic [35:0] word);
    logic [3:0]  k;
    logic [7:0]  kchar;
    logic [7:0]  p;
    logic [15:0] q;
    k     = word[35:32];
    kchar = word[7:0];
    p     = word[15:8];
    q     = word[31:16];
    if (k == 4'b0000)
      return WORD_DATA;
    if (k == 4'b0101) begin
      if (kchar != K_COMMA || word[23:16] != K_COMMA || p != word[31:24])
        return WORD_CODE_ERROR;
      return lane_kind({2'b01, p, kchar});
    end
    if (k != 4'b0001)
      return WORD_CODE_ERROR;
    case (kchar)
      K_SOF:  return (q == 16'h0000 && p[7:3] == 5'b0) ? WORD_SOF : WORD_CODE_ERROR;
      K_EOF:  return WORD_EOF;
      K_EOS:  return WORD_EOS;
      K_ACK:  return (q == {8'h00, ~p}) ? WORD_ACK : WORD_CODE_ERROR;
      K_NACK: return (q == {8'h00, ~p}) ? WORD_NACK : WORD_CODE_ERROR;
      K_FCT: begin
        if (p[5:3] != 3'b0)
          return WORD_CODE_ERROR;
        case (p[7:6])
          2'b00:   return q == credit_check(p, q[7:0]) ? WORD_FCT : WORD_CODE_ERROR;
          2'b01:   return q == {~(p ^ K_FCT), 8'h00} ? WORD_RETURN : WORD_CODE_ERROR;
          2'b10:   return q == credit_check(p, q[7:0]) ? WORD_RETURN_ACK : WORD_CODE_ERROR;
          default: return WORD_CODE_ERROR;
        endcase
      end
      K_RESTART:     return (!p[7] && q == {8'h00, ~p ^ K_RESTART}) ? WORD_RESTART : WORD_CODE_ERROR;
      K_RESTART_ACK: return (!q[15] && q[7:0] == (~p ^ K_RESTART_ACK)) ? WORD_RESTART_ACK : WORD_CODE_ERROR;
      default: return WORD_CODE_ERROR;
    endcase
  endfunction

  // Sequence numbers
  function automatic logic [7:0] seq_distance(input logic [7:0] s, input logic [7:0] e);
    return s - e;
  endfunction

  function automatic merge_t merge_judge(input logic [7:0] s, input logic [7:0] e);
    logic [7:0] d;
    d = s - e;
    if (d == 8'd0)
      return MERGE_ACCEPT;
    if (d >= 8'd128)
      return MERGE_DUPLICATE;
    return MERGE_GAP;
  endfunction

  // Frames held for retry, with the release pointer and one read pointer per link
  class sfn_retry_model;
    logic [7:0]  rel;
    logic [7:0]  wr;
    logic [7:0]  rd [2];
    logic [2:0]  frame_vc [256];
    logic        frame_last [256];
    int          frame_len [256];
    logic [31:0] frame_data [256][FRAME_WORDS];

    function new();
      restart();
    endfunction

    function void restart();
      rel = 0;
      wr = 0;
      rd[0] = 0;
      rd[1] = 0;
    endfunction

    function int outstanding();
      return int'(seq_t'(wr - rel));
    endfunction

    function bit can_copy();
      return outstanding() < MAX_OUTSTANDING;
    endfunction

    function bit unreleased(input logic [7:0] s);
      return int'(seq_t'(s - rel)) < outstanding();
    endfunction

    // Release on ACK S with S in [rel, wr)
    function bit ack(input logic [7:0] s);
      if (!unreleased(s))
        return 0;
      rel = s + 8'd1;
      return 1;
    endfunction

    // Read pointer after a NACK, or -1 when the NACK is ignored
    function int nack_target(input int link, input logic [7:0] s);
      int ds;
      int drd;
      ds  = int'(seq_t'(s - rel));
      drd = int'(seq_t'(rd[link] - rel));
      if (ds >= 128)
        return int'(rel);
      if (ds < drd)
        return int'(s);
      return -1;
    endfunction

    // A release that passed the read pointer moves it to the oldest unreleased frame
    function void clamp(input int link);
      if (int'(seq_t'(rd[link] - rel)) > outstanding())
        rd[link] = rel;
    endfunction
  endclass

  // Transmit credit of the sender: grant count from FCT, frames handed over and credits returned
  class sfn_tx_credit;
    logic [7:0] grant [8];
    logic [7:0] sent [8];
    logic [7:0] returned [8];

    function new(input logic [7:0] initial_grant);
      restart(initial_grant);
    endfunction

    function void restart(input logic [7:0] initial_grant);
      for (int v = 0; v < 8; v++) begin
        grant[v] = initial_grant;
        sent[v] = 0;
        returned[v] = 0;
      end
    endfunction

    function int credit(input int vc);
      return int'(seq_t'(grant[vc] - sent[vc] - returned[vc]));
    endfunction

    function bit fct(input int vc, input logic [7:0] count);
      logic [7:0] ahead;
      ahead = count - grant[vc];
      if (ahead == 0 || ahead >= 8'd128)
        return 0;
      grant[vc] = count;
      return 1;
    endfunction

    function void take(input int vc);
      sent[vc] = sent[vc] + 8'd1;
    endfunction

    // On RETURN with no frame waiting: give up all but one credit; returns the number given up
    function int give_back(input int vc);
      int spare;
      spare = credit(vc) - 1;
      if (spare <= 0 || spare >= 127)
        return 0;
      returned[vc] = returned[vc] + 8'(spare);
      return spare;
    endfunction
  endclass

  // Receive credit of the receiver: grants sent, frames accepted and credits returned. By default each VC
  // is granted up to a window of its own. With pool set it follows the specification's grant rule instead:
  // every VC keeps one of the 16 slots, and the others are granted by use. Use is counted in quarter
  // slots per 512-cycle window of a free-running count, and a shared slot goes one every other cycle to
  // the VC with the highest allowance that holds at most its allowance. A slot stays in use until the
  // frame's words have drained at one word a cycle, in the order of acceptance, unless drain_hold stops
  // the drain. A VC that holds more than its bound with no slot in use and more than one credit
  // outstanding asks for its credit back, and again at every window end while that lasts.
  class sfn_rx_credit;
    logic [7:0] grant [8];
    logic [7:0] accepted [8];
    logic [7:0] returned [8];
    int         window;
    bit         pool;
    bit         drain_hold;
    int         num_vc;
    int         in_use [8];
    int         drain_vc [$];
    int         drain_words [$];
    int         next_shared;
    longint     now;

    // Use by window. The window count runs freely from the core reset, and a restart leaves it alone.
    int         window_count;
    bit         window_end;
    int         use_quarters [8];
    int         use_last [8];
    int         quarters_now [8];
    bit         accept_now [8];
    bit         return_wait [8];
    bit         grant_turn;
    logic [7:0] due;

    function new(input int slots);
      window = slots;
      pool = 0;
      drain_hold = 0;
      num_vc = 8;
      now = 0;
      restart();
    endfunction

    // A restart keeps the slots in use, a core reset empties them
    function void restart(input bit keep_slots = 0);
      for (int v = 0; v < 8; v++) begin
        grant[v] = 8'd1;
        accepted[v] = 0;
        returned[v] = 0;
        use_quarters[v] = 0;
        use_last[v] = 0;
        quarters_now[v] = 0;
        accept_now[v] = 0;
        return_wait[v] = 0;
      end
      due = 0;
      if (!keep_slots) begin
        for (int v = 0; v < 8; v++)
          in_use[v] = 0;
        drain_vc.delete();
        drain_words.delete();
        next_shared = 0;
        window_count = 0;
        grant_turn = 0;
      end
    endfunction

    function int outstanding(input int vc);
      return int'(seq_t'(grant[vc] - accepted[vc] - returned[vc]));
    endfunction

    function int held(input int vc);
      return in_use[vc] + outstanding(vc);
    endfunction

    // Slots in use or promised per VC: 8 at NUM_VC = 2, 7 at 4 and 6 at 8
    function int cap();
      return num_vc <= 2 ? 8 : num_vc <= 4 ? 7 : 6;
    endfunction

    // ceil(quarters / 4) of the current window or the figure kept from the last one, whichever is more
    function int allowance(input int vc);
      int current;
      current = (use_quarters[vc] + 3) / 4;
      return current > use_last[vc] ? current : use_last[vc];
    endfunction

    function int bound(input int vc);
      return allowance(vc) + 1 < cap() ? allowance(vc) + 1 : cap();
    endfunction

    function int shared_free();
      int used;
      used = 0;
      for (int v = 0; v < num_vc; v++)
        if (held(v) > 1)
          used += held(v) - 1;
      return POOL_SLOTS - num_vc - used;
    endfunction

    // Returns 0 when the frame came without credit
    function bit accept(input int vc, input int length = FRAME_WORDS);
      bit ok;
      ok = outstanding(vc) != 0 && outstanding(vc) < 128;
      accepted[vc] = accepted[vc] + 8'd1;
      if (pool) begin
        in_use[vc]++;
        drain_vc.push_back(vc);
        drain_words.push_back(length);
        quarters_now[vc] += (length + 15) / 16;
        accept_now[vc] = 1;
      end
      return ok;
    endfunction

    // Raise the grant to the window; returns 1 when it changed
    function bit regrant(input int vc);
      logic [7:0] target;
      if (pool)
        return 0;
      target = accepted[vc] + seq_t'(window);
      if (target == grant[vc])
        return 0;
      grant[vc] = target;
      return 1;
    endfunction

    function bit may_share(input int vc);
      return !return_wait[vc] && held(vc) >= 1 && held(vc) < cap() && held(vc) <= allowance(vc);
    endfunction

    // One cycle of the pool: drain a word, grant the own slot of every VC that holds none, one shared
    // slot every other cycle, the RETURNs due, and the use counts last. The grants and RETURNs of a
    // cycle see the allowance from before its accepts and its window end. Returns the VCs whose grant
    // changed.
    function logic [7:0] tick();
      logic [7:0] changed;
      int         v;
      int         top;
      int         pick;
      changed = 0;
      due = 0;
      now++;
      window_count = (window_count + 1) % 1024;
      window_end = window_count % 512 == 0;
      if (!pool)
        return changed;
      if (drain_words.size() != 0 && !drain_hold) begin
        drain_words[0]--;
        if (drain_words[0] <= 0) begin
          in_use[drain_vc[0]]--;
          void'(drain_vc.pop_front());
          void'(drain_words.pop_front());
        end
      end
      for (int i = 0; i < num_vc; i++)
        if (held(i) == 0) begin
          grant[i] = grant[i] + 8'd1;
          changed[i] = 1;
        end

      // Shared grant: highest allowance first, round robin between equals
      grant_turn = !grant_turn;
      if (grant_turn && shared_free() > 0) begin
        top = -1;
        pick = -1;
        for (int i = 0; i < num_vc; i++) begin
          v = (next_shared + i) % num_vc;
          if (may_share(v) && allowance(v) > top) begin
            top = allowance(v);
            pick = v;
          end
        end
        if (pick >= 0) begin
          grant[pick] = grant[pick] + 8'd1;
          changed[pick] = 1;
          next_shared = (pick + 1) % num_vc;
        end
      end

      // RETURNs due, and the waits for their answers
      for (int i = 0; i < num_vc; i++) begin
        if (!accept_now[i] && !return_wait[i] && returnable(i)) begin
          due[i] = 1;
          return_wait[i] = 1;
        end else if (accept_now[i] || (return_wait[i] && (window_end || in_use[i] != 0 || outstanding(i) <= 1)))
          return_wait[i] = 0;
      end

      // Use counts, a frame accepted at the window end counting in the new window
      for (int i = 0; i < 8; i++) begin
        if (window_end) begin
          use_last[i] = (use_quarters[i] + 3) / 4;
          use_quarters[i] = quarters_now[i];
        end else
          use_quarters[i] += quarters_now[i];
        if (use_quarters[i] > 28)
          use_quarters[i] = 28;
        quarters_now[i] = 0;
        accept_now[i] = 0;
      end
      return changed;
    endfunction

    // Above the bound with no slot in use and more than one credit outstanding
    function bit returnable(input int vc);
      if (in_use[vc] != 0 || outstanding(vc) <= 1 || outstanding(vc) >= 128)
        return 0;
      return held(vc) > bound(vc);
    endfunction

    // After tick: the VCs that send RETURN in this cycle
    function logic [7:0] return_due();
      return pool ? due : 8'd0;
    endfunction

    // A RETURN_ACK count 1 to 127 ahead of R' frees that many credits; returns how many, else 0
    function int take_return(input int vc, input logic [7:0] count);
      logic [7:0] ahead;
      ahead = count - returned[vc];
      if (ahead == 0 || ahead >= 8'd128)
        return 0;
      returned[vc] = count;
      return int'(ahead);
    endfunction
  endclass

  // Register map
  typedef enum logic [2:0] {ACCESS_RO, ACCESS_WO, ACCESS_RW, ACCESS_W1C, ACCESS_RC, ACCESS_NONE} access_t;
  typedef enum logic [1:0] {DOMAIN_NONE, DOMAIN_CORE, DOMAIN_MGMT} domain_t;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CAPS           = 12'h004;
  localparam logic [11:0] REG_CMD            = 12'h008;
  localparam logic [11:0] REG_RETRY_TIMEOUT  = 12'h00C;
  localparam logic [11:0] REG_LINK_CTRL      = 12'h010;
  localparam logic [11:0] REG_LANE_CTRL      = 12'h020;
  localparam logic [11:0] REG_LANE_STATUS    = 12'h040;
  localparam logic [11:0] REG_LINK_STATUS    = 12'h060;
  localparam logic [11:0] REG_NODE_STATUS    = 12'h070;
  localparam logic [11:0] REG_VC_STATUS      = 12'h080;
  localparam logic [11:0] REG_LANE_FLAGS     = 12'h100;
  localparam logic [11:0] REG_LINK_FLAGS     = 12'h104;
  localparam logic [11:0] REG_LANE_IRQ_MASK  = 12'h108;
  localparam logic [11:0] REG_LINK_IRQ_MASK  = 12'h10C;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h110;
  localparam logic [11:0] REG_CODE_ERRORS    = 12'h200;
  localparam logic [11:0] REG_LANE_DOWNS     = 12'h210;
  localparam logic [11:0] REG_CRC_ERRORS     = 12'h220;
  localparam logic [11:0] REG_NACKS_SENT     = 12'h228;
  localparam logic [11:0] REG_REPLAYS        = 12'h230;
  localparam logic [11:0] REG_FRAMES_SENT    = 12'h238;
  localparam logic [11:0] REG_FRAMES_ACCEPTED = 12'h240;
  localparam logic [11:0] REG_DUPLICATES     = 12'h248;

  // LANE_FLAGS bits of lane N at 4N
  localparam int LANE_CODE_ERROR   = 0;
  localparam int LANE_EB_OVERFLOW  = 1;
  localparam int LANE_LANE_DOWN    = 2;
  localparam int LANE_INIT_TIMEOUT = 3;

  // LINK_FLAGS bits of link L at 8L
  localparam int LINK_CRC_ERROR       = 0;
  localparam int LINK_SEQ_GAP         = 1;
  localparam int LINK_NACK_RECEIVED   = 2;
  localparam int LINK_DESKEW_ERROR    = 3;
  localparam int LINK_LINK_DOWN       = 4;
  localparam int LINK_RETRY_TIMEOUT   = 5;
  localparam int LINK_RX_OVERFLOW     = 6;
  localparam int LINK_CREDIT_OVERFLOW = 7;
  localparam int LINK_TDEST_INVALID   = 16;

  class sfn_mib_model;
    int num_vc;

    // Configuration as the node should hold it
    logic [15:0] retry_timeout;
    logic [1:0]  link_ctrl;
    logic [2:0]  lane_ctrl [4];
    logic [15:0] lane_irq_mask;
    logic [16:0] link_irq_mask;

    function new(input int vcs);
      num_vc = vcs;
      core_reset();
      mgmt_reset();
    endfunction

    function void core_reset();
      retry_timeout = 16'd1024;
      link_ctrl = 2'b11;
      for (int n = 0; n < 4; n++)
        lane_ctrl[n] = 3'b010;
    endfunction

    function void mgmt_reset();
      lane_irq_mask = 0;
      link_irq_mask = 0;
    endfunction

    function access_t access(input logic [11:0] address);
      if (address[1:0] != 2'b00)
        return ACCESS_NONE;
      if (address == REG_ID || address == REG_CAPS || address == REG_NODE_STATUS || address == REG_IRQ_STATUS)
        return ACCESS_RO;
      if (address == REG_CMD)
        return ACCESS_WO;
      if (address == REG_RETRY_TIMEOUT || address == REG_LINK_CTRL)
        return ACCESS_RW;
      if (address >= REG_LANE_CTRL && address < REG_LANE_CTRL + 12'h10)
        return ACCESS_RW;
      if (address >= REG_LANE_STATUS && address < REG_LANE_STATUS + 12'h10)
        return ACCESS_RO;
      if (address >= REG_LINK_STATUS && address < REG_LINK_STATUS + 12'h08)
        return ACCESS_RO;
      if (address >= REG_VC_STATUS && address < REG_VC_STATUS + 12'h20)
        return ACCESS_RO;
      if (address == REG_LANE_FLAGS || address == REG_LINK_FLAGS)
        return ACCESS_W1C;
      if (address == REG_LANE_IRQ_MASK || address == REG_LINK_IRQ_MASK)
        return ACCESS_RW;
      if (address >= REG_CODE_ERRORS && address < REG_DUPLICATES + 12'h08)
        return ACCESS_RC;
      return ACCESS_NONE;
    endfunction

    function domain_t domain(input logic [11:0] address);
      if (address == REG_CMD || address == REG_RETRY_TIMEOUT || address == REG_LINK_CTRL)
        return DOMAIN_CORE;
      if (address >= REG_LANE_CTRL && address < REG_LANE_CTRL + 12'h10)
        return DOMAIN_CORE;
      if (access(address) inside {ACCESS_W1C, ACCESS_RC} || address == REG_LANE_IRQ_MASK || address == REG_LINK_IRQ_MASK)
        return DOMAIN_MGMT;
      return DOMAIN_NONE;
    endfunction

    function logic [31:0] writable(input logic [11:0] address);
      case (address)
        REG_RETRY_TIMEOUT: return 32'h0000_FFFF;
        REG_LINK_CTRL:     return 32'h0000_0003;
        REG_LANE_IRQ_MASK: return 32'h0000_FFFF;
        REG_LINK_IRQ_MASK: return 32'h0001_FFFF;
        default:           return (address >= REG_LANE_CTRL && address < REG_LANE_CTRL + 12'h10) ? 32'h7 : 32'h0;
      endcase
    endfunction

    function logic [31:0] caps();
      return {15'b0, 5'd16, 4'd2, 4'd4, 4'(num_vc)};
    endfunction

    // Read value of a register whose value the model knows, else -1
    function longint expected(input logic [11:0] address);
      case (address)
        REG_ID:            return 64'h53464E01;
        REG_CAPS:          return caps();
        REG_CMD:           return 0;
        REG_RETRY_TIMEOUT: return retry_timeout;
        REG_LINK_CTRL:     return link_ctrl;
        REG_LANE_IRQ_MASK: return lane_irq_mask;
        REG_LINK_IRQ_MASK: return link_irq_mask;
        default: begin
          if (address >= REG_LANE_CTRL && address < REG_LANE_CTRL + 12'h10)
            return lane_ctrl[address[3:2]];
          if (access(address) == ACCESS_NONE)
            return 0;
          return -1;
        end
      endcase
    endfunction

    function logic [31:0] byte_mask(input logic [3:0] strobe);
      return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    // A write that the node answered with OKAY
    function void write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] mask;
      mask = byte_mask(strobe) & writable(address);
      case (address)
        REG_RETRY_TIMEOUT: retry_timeout = (retry_timeout & ~mask[15:0]) | (data[15:0] & mask[15:0]);
        REG_LINK_CTRL:     link_ctrl = (link_ctrl & ~mask[1:0]) | (data[1:0] & mask[1:0]);
        REG_LANE_IRQ_MASK: lane_irq_mask = (lane_irq_mask & ~mask[15:0]) | (data[15:0] & mask[15:0]);
        REG_LINK_IRQ_MASK: link_irq_mask = (link_irq_mask & ~mask[16:0]) | (data[16:0] & mask[16:0]);
        default: begin
          if (address >= REG_LANE_CTRL && address < REG_LANE_CTRL + 12'h10)
            lane_ctrl[address[3:2]] = (lane_ctrl[address[3:2]] & ~mask[2:0]) | (data[2:0] & mask[2:0]);
        end
      endcase
    endfunction

    // Flags after a W1C write
    function logic [31:0] w1c(input logic [31:0] flags, input logic [31:0] data, input logic [3:0] strobe);
      return flags & ~(data & byte_mask(strobe));
    endfunction

    function logic [31:0] irq_status(input logic [15:0] lane_flags, input logic [16:0] link_flags);
      return {30'b0, |(link_flags & link_irq_mask), |(lane_flags & lane_irq_mask)};
    endfunction
  endclass

endpackage

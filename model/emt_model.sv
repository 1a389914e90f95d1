package emt_model_pkg;

  import emt_hash_pkg::*;

  localparam int FILTER_BITS = 6;
  localparam int SETS = 256;
  localparam int MAIN_WAYS = 12;
  localparam int INDEX_BITS = 74;

  typedef logic [103:0] key_t;
  typedef logic [22:0] action_t;
  typedef logic [127:0] entry_t;

  // tables
  localparam int TABLE_MAIN = 0;
  localparam int TABLE_A = 1;
  localparam int TABLE_B = 2;

  // opcodes
  localparam int OP_INSERT = 1;
  localparam int OP_DELETE = 2;
  localparam int OP_MOVE = 3;
  localparam int OP_READ = 4;

  // result codes
  localparam int CODE_NONE = 0;
  localparam int CODE_INSERTED = 1;
  localparam int CODE_UPDATED = 2;
  localparam int CODE_DELETED = 3;
  localparam int CODE_MOVED = 4;
  localparam int CODE_READ_DONE = 5;
  localparam int CODE_NOT_FOUND = 6;
  localparam int CODE_FULL = 7;
  localparam int CODE_NO_ROOM = 8;
  localparam int CODE_ABORTED = 9;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h454D_5401;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_KEY0 = 16'h0010;
  localparam logic [15:0] ADDR_KEY1 = 16'h0014;
  localparam logic [15:0] ADDR_KEY2 = 16'h0018;
  localparam logic [15:0] ADDR_KEY3 = 16'h001C;
  localparam logic [15:0] ADDR_ACTION = 16'h0020;
  localparam logic [15:0] ADDR_LOCATION = 16'h0024;
  localparam logic [15:0] ADDR_COMMAND = 16'h0028;
  localparam logic [15:0] ADDR_READBACK0 = 16'h0030;
  localparam logic [15:0] ADDR_STATS = 16'h0040;

  // statistics, in register order from ADDR_STATS
  localparam int STAT_LOOKUPS = 0;
  localparam int STAT_HITS_MAIN = 1;
  localparam int STAT_HITS_A = 2;
  localparam int STAT_HITS_B = 3;
  localparam int STAT_FILTER_A = 4;
  localparam int STAT_FILTER_B = 5;
  localparam int STAT_COMMANDS = 6;
  localparam int STATS = 7;

  typedef struct packed {
    logic hit;
    logic [1:0] table_id;
    action_t action;
  } lookup_t;

  typedef struct {
    int code;
    int table_id;
    int set;
    int way;
    entry_t entry;
    int slots;
  } outcome_t;

  function automatic int ways_of(int table_id);
    case (table_id)
      TABLE_MAIN: return MAIN_WAYS;
      TABLE_A: return 2;
      TABLE_B: return 1;
      default: return 0;
    endcase
  endfunction

  class emt_text;

    static function string code_name(int code);
      case (code)
        CODE_NONE: return "NONE";
        CODE_INSERTED: return "INSERTED";
        CODE_UPDATED: return "UPDATED";
        CODE_DELETED: return "DELETED";
        CODE_MOVED: return "MOVED";
        CODE_READ_DONE: return "READ_DONE";
        CODE_NOT_FOUND: return "NOT_FOUND";
        CODE_FULL: return "FULL";
        CODE_NO_ROOM: return "NO_ROOM";
        CODE_ABORTED: return "ABORTED";
        default: return $sformatf("code%0d", code);
      endcase
    endfunction

    static function string op_name(int op);
      case (op)
        OP_INSERT: return "INSERT";
        OP_DELETE: return "DELETE";
        OP_MOVE: return "MOVE";
        OP_READ: return "READ";
        default: return $sformatf("op%0d", op);
      endcase
    endfunction

    static function string stat_name(int which);
      case (which)
        STAT_LOOKUPS: return "LOOKUPS";
        STAT_HITS_MAIN: return "HITS_MAIN";
        STAT_HITS_A: return "HITS_A";
        STAT_HITS_B: return "HITS_B";
        STAT_FILTER_A: return "FILTER_A";
        STAT_FILTER_B: return "FILTER_B";
        default: return "COMMANDS";
      endcase
    endfunction

    static function string lookup_text(lookup_t value);
      if (!value.hit) return $sformatf("miss (table %0d action %h)", value.table_id, value.action);
      return $sformatf("hit in table %0d action %h", value.table_id, value.action);
    endfunction

  endclass

  function automatic entry_t make_entry(key_t key, action_t action, logic valid);
    return {action, valid, key};
  endfunction

  // hash index bits, in the order main set, A set, B set, then row and
  // column of A segment 0, A segment 1, B segment 0 and B segment 1
  typedef enum int {
    FIELD_MAIN_SET,
    FIELD_A_SET,
    FIELD_B_SET,
    FIELD_A0_ROW,
    FIELD_A0_COL,
    FIELD_A1_ROW,
    FIELD_A1_COL,
    FIELD_B0_ROW,
    FIELD_B0_COL,
    FIELD_B1_ROW,
    FIELD_B1_COL
  } field_e;

  class emt_hash;

    // dual_basis[i] flips index bit i and no other, which exists because
    // the 74 masks are linearly independent
    static key_t dual_basis[INDEX_BITS];
    static bit dual_ready = 0;

    static function int field_first(field_e field);
      case (field)
        FIELD_MAIN_SET: return 0;
        FIELD_A_SET: return 8;
        FIELD_B_SET: return 16;
        FIELD_A0_ROW: return 24;
        FIELD_A0_COL: return 32;
        FIELD_A1_ROW: return 37;
        FIELD_A1_COL: return 45;
        FIELD_B0_ROW: return 50;
        FIELD_B0_COL: return 57;
        FIELD_B1_ROW: return 62;
        default: return 69;
      endcase
    endfunction

    static function int field_width(field_e field);
      case (field)
        FIELD_A0_COL, FIELD_A1_COL, FIELD_B0_COL, FIELD_B1_COL: return 5;
        FIELD_B0_ROW, FIELD_B1_ROW: return 7;
        default: return 8;
      endcase
    endfunction

    static function key_t index_mask(int row);
      if (row < 8) return MAIN_SET_MASK[row];
      if (row < 16) return BACKA_SET_MASK[row - 8];
      if (row < 24) return BACKB_SET_MASK[row - 16];
      if (row < 32) return FILTA0_ROW_MASK[row - 24];
      if (row < 37) return FILTA0_COL_MASK[row - 32];
      if (row < 45) return FILTA1_ROW_MASK[row - 37];
      if (row < 50) return FILTA1_COL_MASK[row - 45];
      if (row < 57) return FILTB0_ROW_MASK[row - 50];
      if (row < 62) return FILTB0_COL_MASK[row - 57];
      if (row < 69) return FILTB1_ROW_MASK[row - 62];
      return FILTB1_COL_MASK[row - 69];
    endfunction

    static function logic index_bit(key_t key, int row);
      return ^(key & index_mask(row));
    endfunction

    static function int field_value(key_t key, field_e field);
      int value = 0;
      for (int i = 0; i < field_width(field); i++)
        value |= int'(index_bit(key, field_first(field) + i)) << i;
      return value;
    endfunction

    static function int set_of(key_t key, int table_id);
      case (table_id)
        TABLE_MAIN: return field_value(key, FIELD_MAIN_SET);
        TABLE_A: return field_value(key, FIELD_A_SET);
        default: return field_value(key, FIELD_B_SET);
      endcase
    endfunction

    static function field_e row_field(int table_id, int segment);
      if (table_id == TABLE_A) return segment == 0 ? FIELD_A0_ROW : FIELD_A1_ROW;
      return segment == 0 ? FIELD_B0_ROW : FIELD_B1_ROW;
    endfunction

    static function field_e column_field(int table_id, int segment);
      if (table_id == TABLE_A) return segment == 0 ? FIELD_A0_COL : FIELD_A1_COL;
      return segment == 0 ? FIELD_B0_COL : FIELD_B1_COL;
    endfunction

    static function int filter_row(key_t key, int table_id, int segment);
      return field_value(key, row_field(table_id, segment));
    endfunction

    static function int filter_column(key_t key, int table_id, int segment);
      return (field_value(key, column_field(table_id, segment)) * FILTER_BITS) >> 5;
    endfunction

    static function void build_dual_basis();
      key_t rows[INDEX_BITS];
      logic [INDEX_BITS-1:0] combination[INDEX_BITS];
      int pivot[INDEX_BITS];
      int rank = 0;

      for (int i = 0; i < INDEX_BITS; i++) begin
        rows[i] = index_mask(i);
        combination[i] = '0;
        combination[i][i] = 1'b1;
      end

      // gauss-jordan over gf(2)
      for (int column = 103; column >= 0 && rank < INDEX_BITS; column--) begin
        int found = -1;
        for (int r = rank; r < INDEX_BITS; r++)
          if (found < 0 && rows[r][column]) found = r;
        if (found < 0) continue;
        begin
          key_t row_swap = rows[found];
          logic [INDEX_BITS-1:0] combination_swap = combination[found];
          rows[found] = rows[rank];
          combination[found] = combination[rank];
          rows[rank] = row_swap;
          combination[rank] = combination_swap;
        end
        for (int r = 0; r < INDEX_BITS; r++)
          if (r != rank && rows[r][column]) begin
            rows[r] ^= rows[rank];
            combination[r] ^= combination[rank];
          end
        pivot[rank] = column;
        rank++;
      end
      if (rank != INDEX_BITS)
        $fatal(1, "hash masks are not independent (rank %0d)", rank);

      for (int i = 0; i < INDEX_BITS; i++) begin
        key_t vector = '0;
        for (int j = 0; j < INDEX_BITS; j++)
          if (combination[j][i]) vector[pivot[j]] = 1'b1;
        dual_basis[i] = vector;
      end

      for (int i = 0; i < INDEX_BITS; i++)
        for (int j = 0; j < INDEX_BITS; j++)
          if (index_bit(dual_basis[i], j) != (i == j))
            $fatal(1, "dual basis check failed at %0d %0d", i, j);
      dual_ready = 1;
    endfunction

    // a key with the given field value; every other index bit is kept
    static function key_t force_field(key_t key, field_e field, int value);
      if (!dual_ready) build_dual_basis();
      for (int i = 0; i < field_width(field); i++) begin
        int row = field_first(field) + i;
        if (index_bit(key, row) != value[i]) key ^= dual_basis[row];
      end
      if (field_value(key, field) != value)
        $fatal(1, "force_field missed field %0d", field);
      return key;
    endfunction

    // copies both filter positions of a backup table from another key
    static function key_t force_filter(key_t key, int table_id, key_t like);
      for (int segment = 0; segment < 2; segment++) begin
        key = force_field(key, row_field(table_id, segment), field_value(like, row_field(table_id, segment)));
        key = force_field(key, column_field(table_id, segment), field_value(like, column_field(table_id, segment)));
      end
      return key;
    endfunction

    static function key_t random_key();
      logic [127:0] wide = {$urandom, $urandom, $urandom, $urandom};
      return wide[103:0];
    endfunction

    // a random key in the given sets (-1 leaves a table's set free)
    static function key_t craft(int main_set, int a_set, int b_set);
      key_t key = random_key();
      if (main_set >= 0) key = force_field(key, FIELD_MAIN_SET, main_set);
      if (a_set >= 0) key = force_field(key, FIELD_A_SET, a_set);
      if (b_set >= 0) key = force_field(key, FIELD_B_SET, b_set);
      return key;
    endfunction

  endclass

  // short forms
  function automatic string code_name(int code);
    return emt_text::code_name(code);
  endfunction

  function automatic string op_name(int op);
    return emt_text::op_name(op);
  endfunction

  function automatic string stat_name(int which);
    return emt_text::stat_name(which);
  endfunction

  function automatic int field_value(key_t key, field_e field);
    return emt_hash::field_value(key, field);
  endfunction

  function automatic int set_of(key_t key, int table_id);
    return emt_hash::set_of(key, table_id);
  endfunction

  function automatic key_t force_field(key_t key, field_e field, int value);
    return emt_hash::force_field(key, field, value);
  endfunction

  function automatic key_t force_filter(key_t key, int table_id, key_t like);
    return emt_hash::force_filter(key, table_id, like);
  endfunction

  class emt_model;
    entry_t store[3][SETS][MAIN_WAYS];
    // the old copy that a move clears may read back with its key and action
    // or as zero
    bit loose[3][SETS][MAIN_WAYS];
    int count_a[2][256][FILTER_BITS];
    int count_b[2][128][FILTER_BITS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (store[t, s, w]) begin
        store[t][s][w] = '0;
        loose[t][s][w] = 0;
      end
      foreach (count_a[g, r, c]) count_a[g][r][c] = 0;
      foreach (count_b[g, r, c]) count_b[g][r][c] = 0;
    endfunction

    function emt_model copy();
      emt_model twin = new();
      foreach (store[t, s, w]) begin
        twin.store[t][s][w] = store[t][s][w];
        twin.loose[t][s][w] = loose[t][s][w];
      end
      foreach (count_a[g, r, c]) twin.count_a[g][r][c] = count_a[g][r][c];
      foreach (count_b[g, r, c]) twin.count_b[g][r][c] = count_b[g][r][c];
      return twin;
    endfunction

    function int counter(int table_id, int segment, int row, int column);
      if (table_id == TABLE_A) return count_a[segment][row][column];
      return count_b[segment][row][column];
    endfunction

    function int key_counter(key_t key, int table_id, int segment);
      return counter(table_id, segment, emt_hash::filter_row(key, table_id, segment), emt_hash::filter_column(key, table_id, segment));
    endfunction

    function bit filter_hit(key_t key, int table_id);
      return key_counter(key, table_id, 0) != 0 && key_counter(key, table_id, 1) != 0;
    endfunction

    // counters are 3 bits and stick at 7
    function void count(key_t key, int table_id, int step);
      for (int segment = 0; segment < 2; segment++) begin
        int row = emt_hash::filter_row(key, table_id, segment);
        int column = emt_hash::filter_column(key, table_id, segment);
        int value = counter(table_id, segment, row, column);
        if (value != 7) begin
          value += step;
          if (value < 0 || value > 7)
            $fatal(1, "filter counter out of range");
        end
        if (table_id == TABLE_A) count_a[segment][row][column] = value;
        else count_b[segment][row][column] = value;
      end
    endfunction

    function bit entry_valid(int table_id, int set, int way);
      return store[table_id][set][way][104];
    endfunction

    function lookup_t lookup(key_t key);
      lookup_t result = '0;
      for (int table_id = 0; table_id < 3; table_id++) begin
        int set = set_of(key, table_id);
        if (table_id != TABLE_MAIN && !filter_hit(key, table_id)) continue;
        for (int way = 0; way < ways_of(table_id); way++) begin
          entry_t entry = store[table_id][set][way];
          if (entry[104] && entry[103:0] == key) begin
            result.hit = 1'b1;
            result.table_id = 2'(table_id);
            result.action = entry[127:105];
            return result;
          end
        end
      end
      return result;
    endfunction

    // a command's update read sees every table, whatever the filters say
    function bit find(key_t key, output int table_id, output int set, output int way);
      for (int t = 0; t < 3; t++) begin
        int s = set_of(key, t);
        for (int w = 0; w < ways_of(t); w++)
          if (entry_valid(t, s, w) && store[t][s][w][103:0] == key) begin
            table_id = t;
            set = s;
            way = w;
            return 1;
          end
      end
      table_id = 0;
      set = 0;
      way = 0;
      return 0;
    endfunction

    function int free_way(key_t key, int table_id);
      int set = set_of(key, table_id);
      for (int way = 0; way < ways_of(table_id); way++)
        if (!entry_valid(table_id, set, way)) return way;
      return -1;
    endfunction

    function void write_new(key_t key, action_t action, int table_id, int way);
      int set = set_of(key, table_id);
      store[table_id][set][way] = make_entry(key, action, 1'b1);
      loose[table_id][set][way] = 0;
      if (table_id != TABLE_MAIN) count(key, table_id, 1);
    endfunction

    function void clear_valid(int table_id, int set, int way, bit by_move);
      key_t key = store[table_id][set][way][103:0];
      store[table_id][set][way][104] = 1'b0;
      loose[table_id][set][way] = by_move;
      if (table_id != TABLE_MAIN) count(key, table_id, -1);
    endfunction

    function outcome_t insert(key_t key, action_t action);
      outcome_t outcome = '{default: 0};
      int t, s, w;
      if (find(key, t, s, w)) begin
        store[t][s][w][127:105] = action;
        outcome.code = CODE_UPDATED;
        outcome.table_id = t;
        outcome.set = s;
        outcome.way = w;
        outcome.slots = 2;
        return outcome;
      end
      for (int table_id = 0; table_id < 3; table_id++) begin
        int way = free_way(key, table_id);
        if (way >= 0) begin
          write_new(key, action, table_id, way);
          outcome.code = CODE_INSERTED;
          outcome.table_id = table_id;
          outcome.set = set_of(key, table_id);
          outcome.way = way;
          outcome.slots = 2;
          return outcome;
        end
      end
      outcome.code = CODE_FULL;
      outcome.slots = 1;
      return outcome;
    endfunction

    function outcome_t remove(key_t key);
      outcome_t outcome = '{default: 0};
      int t, s, w;
      if (!find(key, t, s, w)) begin
        outcome.code = CODE_NOT_FOUND;
        outcome.slots = 1;
        return outcome;
      end
      clear_valid(t, s, w, 0);
      outcome.code = CODE_DELETED;
      outcome.table_id = t;
      outcome.set = s;
      outcome.way = w;
      outcome.slots = 2;
      return outcome;
    endfunction

    function outcome_t move(key_t key);
      outcome_t outcome = '{default: 0};
      int t, s, w;
      if (!find(key, t, s, w)) begin
        outcome.code = CODE_NOT_FOUND;
        outcome.slots = 1;
        return outcome;
      end
      for (int target = 0; target < t; target++) begin
        int way = free_way(key, target);
        if (way >= 0) begin
          write_new(key, store[t][s][w][127:105], target, way);
          clear_valid(t, s, w, 1);
          outcome.code = CODE_MOVED;
          outcome.table_id = target;
          outcome.set = set_of(key, target);
          outcome.way = way;
          outcome.slots = 3;
          return outcome;
        end
      end
      outcome.code = CODE_NO_ROOM;
      outcome.table_id = t;
      outcome.set = s;
      outcome.way = w;
      outcome.slots = 1;
      return outcome;
    endfunction

    function outcome_t read(int table_id, int set, int way);
      outcome_t outcome = '{default: 0};
      outcome.code = CODE_READ_DONE;
      outcome.table_id = table_id;
      outcome.set = set;
      outcome.way = way;
      outcome.entry = store[table_id][set][way];
      outcome.slots = 1;
      return outcome;
    endfunction

    function outcome_t apply(int op, key_t key, action_t action, int table_id, int set, int way);
      case (op)
        OP_INSERT: return insert(key, action);
        OP_DELETE: return remove(key);
        OP_MOVE: return move(key);
        default: return read(table_id, set, way);
      endcase
    endfunction

    // READBACK of a location: exact, or for a moved-out copy either form
    function bit readback_matches(int table_id, int set, int way, entry_t got);
      entry_t want = store[table_id][set][way];
      if (got == want) return 1;
      return loose[table_id][set][way] && got == '0;
    endfunction

    function void stored_keys(ref key_t keys[$], ref int tables[$]);
      keys.delete();
      tables.delete();
      foreach (store[t, s, w])
        if (w < ways_of(t) && store[t][s][w][104]) begin
          keys.push_back(store[t][s][w][103:0]);
          tables.push_back(t);
        end
    endfunction

    function int used_ways(int table_id, int set);
      int used = 0;
      for (int way = 0; way < ways_of(table_id); way++)
        used += int'(entry_valid(table_id, set, way));
      return used;
    endfunction
  endclass

  // statistics as bounds. a lookup made while a command runs may see the
  // filters before or after each write, so its filter hit counts in hi and,
  // only when certain, in lo. the delta bounds run from the last read taken
  // with no traffic in flight, and history keeps lo for a few edges.
  class emt_stats;
    longint lo[STATS];
    longint hi[STATS];
    longint delta_lo[STATS];
    longint delta_hi[STATS];
    longint before_reset[STATS];
    logic [31:0] mark[STATS];
    longint history[32][STATS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < STATS; i++) begin
        lo[i] = 0;
        hi[i] = 0;
        delta_lo[i] = 0;
        delta_hi[i] = 0;
        mark[i] = '0;
        for (int c = 0; c < 32; c++) history[c][i] = 0;
      end
    endfunction

    function void count(int which, int lo_step, int hi_step);
      lo[which] += lo_step;
      hi[which] += hi_step;
      delta_lo[which] += lo_step;
      delta_hi[which] += hi_step;
    endfunction

    function void lookup(emt_model views[$], key_t key);
      for (int t = TABLE_A; t <= TABLE_B; t++) begin
        int least = 1;
        int most = 0;
        foreach (views[i]) begin
          int hit = int'(views[i].filter_hit(key, t));
          if (hit < least) least = hit;
          if (hit > most) most = hit;
        end
        count(t == TABLE_A ? STAT_FILTER_A : STAT_FILTER_B, least, most);
      end
      count(STAT_LOOKUPS, 1, 1);
    endfunction

    // the counters clear; keys taken or results due just before the
    // internal reset may have been counted by then
    function void core_reset(int lost_keys, int in_flight);
      for (int i = 0; i < STATS; i++) before_reset[i] = hi[i];
      before_reset[STAT_LOOKUPS] += lost_keys;
      before_reset[STAT_FILTER_A] += lost_keys;
      before_reset[STAT_FILTER_B] += lost_keys;
      for (int i = STAT_HITS_MAIN; i <= STAT_HITS_B; i++) before_reset[i] += in_flight;
      clear();
    endfunction

    function void record_edge(longint edge_number);
      for (int i = 0; i < STATS; i++) history[edge_number % 32][i] = lo[i];
    endfunction

    function longint earlier_lo(int which, longint edge_number, int edges_back);
      return history[(edge_number + 32 - edges_back) % 32][which];
    endfunction

    // a read with no traffic in flight: empty when it matches
    function string check_quiet(int which, logic [31:0] value, bit must_be_exact);
      longint step = longint'(value - mark[which]);
      string message = "";
      if (delta_lo[which] != delta_hi[which] && must_be_exact)
        message = $sformatf("bench: %s cannot be predicted exactly here", stat_name(which));
      else if (step < delta_lo[which] || step > delta_hi[which])
        message = delta_lo[which] == delta_hi[which]
          ? $sformatf("%s read %0d, rose by %0d since the last read, expected %0d",
                      stat_name(which), value, step, delta_lo[which])
          : $sformatf("%s read %0d, rose by %0d since the last read, expected %0d to %0d",
                      stat_name(which), value, step, delta_lo[which], delta_hi[which]);
      else if (value < lo[which] || value > hi[which])
        message = $sformatf("%s read %0d, expected %0d to %0d", stat_name(which), value, lo[which], hi[which]);
      mark[which] = value;
      delta_lo[which] = 0;
      delta_hi[which] = 0;
      return message;
    endfunction
  endclass

  // register side: staging, written flags, status and readback
  class emt_reg_model;
    logic [31:0] key_word[4];
    logic [31:0] action_word;
    logic [31:0] location_word;
    bit key_written[4];
    bit action_written;
    bit location_written;
    int code;
    int table_id;
    int set;
    int way;
    entry_t readback;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (key_word[i]) begin
        key_word[i] = '0;
        key_written[i] = 0;
      end
      action_word = '0;
      action_written = 0;
      location_word = '0;
      location_written = 0;
      code = CODE_NONE;
      table_id = 0;
      set = 0;
      way = 0;
      readback = '0;
    endfunction

    function void write(logic [15:0] addr, logic [31:0] data);
      logic [15:0] word = {addr[15:2], 2'b00};
      case (word)
        ADDR_KEY0, ADDR_KEY1, ADDR_KEY2: begin
          key_word[(word - ADDR_KEY0) >> 2] = data;
          key_written[(word - ADDR_KEY0) >> 2] = 1;
        end
        ADDR_KEY3: begin
          key_word[3] = {24'h0, data[7:0]};
          key_written[3] = 1;
        end
        ADDR_ACTION: begin
          action_word = {9'h0, data[22:0]};
          action_written = 1;
        end
        ADDR_LOCATION: begin
          location_word = data & 32'h00FF_F300;
          location_written = 1;
        end
        default: ;
      endcase
    endfunction

    // value of a register that the register side alone decides
    function bit static_read(logic [15:0] addr, output logic [31:0] data);
      logic [15:0] word = {addr[15:2], 2'b00};
      data = '0;
      case (word)
        ADDR_ID: data = ID_VALUE;
        ADDR_STATUS: return 0;
        ADDR_KEY0, ADDR_KEY1, ADDR_KEY2, ADDR_KEY3: data = key_word[(word - ADDR_KEY0) >> 2];
        ADDR_ACTION: data = action_word;
        ADDR_LOCATION: data = location_word;
        ADDR_COMMAND: data = '0;
        ADDR_READBACK0, ADDR_READBACK0 + 4, ADDR_READBACK0 + 8, ADDR_READBACK0 + 12:
          data = readback[32 * ((word - ADDR_READBACK0) >> 2) +: 32];
        default:
          if (word >= ADDR_STATS && word < ADDR_STATS + 4 * STATS) return 0;
      endcase
      return 1;
    endfunction

    function key_t staged_key();
      return {key_word[3][7:0], key_word[2], key_word[1], key_word[0]};
    endfunction

    function action_t staged_action();
      return action_word[22:0];
    endfunction

    function int staged_table();
      return int'(location_word[9:8]);
    endfunction

    function int staged_way();
      return int'(location_word[15:12]);
    endfunction

    function int staged_set();
      return int'(location_word[23:16]);
    endfunction

    function bit keys_written();
      return key_written[0] && key_written[1] && key_written[2] && key_written[3];
    endfunction

    // a command that ends ABORTED without reaching the core
    function bit aborts(int opcode);
      case (opcode)
        OP_INSERT: return !(keys_written() && action_written);
        OP_DELETE, OP_MOVE: return !keys_written();
        OP_READ: return !location_written || staged_table() == 3 || staged_way() >= ways_of(staged_table());
        default: return 1;
      endcase
    endfunction

    function void record(outcome_t outcome);
      code = outcome.code;
      table_id = outcome.table_id;
      set = outcome.set;
      way = outcome.way;
      if (outcome.code == CODE_READ_DONE) readback = outcome.entry;
    endfunction

    function logic [31:0] status_fields();
      return {8'h0, 8'(set), 4'(way), 2'b00, 2'(table_id), 4'(code), 4'h0};
    endfunction
  endclass

endpackage

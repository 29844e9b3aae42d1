// Mahseer-GPL reference model

package mahseer_ref;

  // Register offsets
  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_CONFIG         = 12'h004;
  localparam bit [11:0] REG_LOOKUP_EN      = 12'h010;
  localparam bit [11:0] REG_UPDATE_EN      = 12'h014;
  localparam bit [11:0] REG_RESET_HOLD     = 12'h018;
  localparam bit [11:0] REG_CLAMP          = 12'h01C;
  localparam bit [11:0] REG_POWER          = 12'h020;
  localparam bit [11:0] REG_TABLES_VALID   = 12'h024;
  localparam bit [11:0] REG_LIVE_COPY      = 12'h028;
  localparam bit [11:0] REG_DEFAULT_ACTION = 12'h02C;
  localparam bit [11:0] REG_CMD            = 12'h030;
  localparam bit [11:0] REG_STATUS         = 12'h034;
  localparam bit [11:0] REG_OPERAND        = 12'h040;
  localparam bit [11:0] REG_RESULT         = 12'h060;

  localparam bit [31:0] ID_VALUE = 32'h4D47_5031;

  // Opcodes
  localparam bit [3:0] OP_EP_INSERT   = 4'd1;
  localparam bit [3:0] OP_EP_DELETE   = 4'd2;
  localparam bit [3:0] OP_EP_FIND     = 4'd3;
  localparam bit [3:0] OP_CT_INSERT   = 4'd4;
  localparam bit [3:0] OP_CT_DELETE   = 4'd5;
  localparam bit [3:0] OP_CT_FIND     = 4'd6;
  localparam bit [3:0] OP_L1_WRITE    = 4'd7;
  localparam bit [3:0] OP_L2_WRITE    = 4'd8;
  localparam bit [3:0] OP_CLASS_WRITE = 4'd9;
  localparam bit [3:0] OP_SWAP        = 4'd10;
  localparam bit [3:0] OP_CLEAR       = 4'd11;
  localparam bit [3:0] OP_RELOAD      = 4'd12;
  localparam bit [3:0] OP_READ        = 4'd13;

  // Status codes
  localparam bit [3:0] CODE_DONE      = 4'd0;
  localparam bit [3:0] CODE_FULL      = 4'd1;
  localparam bit [3:0] CODE_NOT_FOUND = 4'd2;
  localparam bit [3:0] CODE_PATH_LOST = 4'd3;

  // READ table codes
  localparam bit [2:0] TABLE_EP0     = 3'd0;
  localparam bit [2:0] TABLE_EP1     = 3'd1;
  localparam bit [2:0] TABLE_CT0     = 3'd2;
  localparam bit [2:0] TABLE_CT1     = 3'd3;
  localparam bit [2:0] TABLE_L2      = 3'd4;
  localparam bit [2:0] TABLE_CLASSES = 3'd5;
  localparam bit [2:0] TABLE_L1      = 3'd6;
  localparam bit [2:0] TABLE_LIVE    = 3'd7;

  localparam int BUCKETS = 256;
  localparam int MAX_MOVES = 16;
  localparam int LATENCY_LIMIT = 14;
  localparam int MAX_CHANGES = 2;

  // Tables
  localparam int ENDPOINT = 0;
  localparam int CONTRACT = 1;

  typedef bit [151:0] endpoint_key_t;
  typedef bit [47:0] contract_key_t;

  typedef struct packed {
    bit [7:0] moves;
    bit [7:0] bucket;
    bit       slot;
    bit       way;
    bit       replaced;
    bit       found;
    bit [3:0] code;
    bit       busy;
  } status_t;

  typedef struct {
    bit [23:0]  seg_id;
    bit [127:0] src_addr;
    bit [127:0] dst_addr;
    bit [7:0]   proto;
    bit [15:0]  dport;
    bit [11:0]  tag;
  } descriptor_t;

  typedef struct packed {
    bit [15:0] src_group;
    bit [15:0] dst_group;
    bit [14:0] action;
  } outcome_t;

  // Expected outcomes, one for each combination of open changes
  typedef struct {
    descriptor_t desc;
    longint      accept_cycle;
    int          worlds;
    outcome_t    outcome[1 << MAX_CHANGES];
    int          change_count;
    int          change_id[MAX_CHANGES];
    bit          optional;
  } expectation_t;

  typedef struct packed {
    bit [3:0]   opcode;
    bit [7:0]   mask;
    bit [7:0]   index;
    bit [2:0]   table_code;
    bit [255:0] operand;
  } command_t;

  typedef enum int {
    CHANGE_ENDPOINT,
    CHANGE_CONTRACT,
    CHANGE_COPY
  } change_kind_t;

  // Table change of unknown slot
  typedef struct {
    change_kind_t kind;
    bit [151:0]   key;
    bit           new_present;
    bit [15:0]    new_value;
    longint       open_cycle;
    longint       close_cycle;
    bit           closed;
    bit           final_variant;
    bit [7:0]     reach;
    longint       last_old;
    longint       first_new;
  } change_t;

  typedef struct {
    int     change_id;
    int     slice;
    longint accept_cycle;
    bit     variant;
  } observation_t;

  function automatic status_t decode_status(bit [31:0] word);
    status_t status;
    status.busy = word[0];
    status.code = word[7:4];
    status.found = word[8];
    status.replaced = word[9];
    status.way = word[12];
    status.slot = word[13];
    status.bucket = word[23:16];
    status.moves = word[31:24];
    return status;
  endfunction

  function automatic string status_text(status_t status);
    return $sformatf("busy %0d code %0d found %0d replaced %0d way %0d slot %0d bucket %0d moves %0d",
                     status.busy, status.code, status.found, status.replaced, status.way,
                     status.slot, status.bucket, status.moves);
  endfunction

  // Hash functions
  function automatic bit [7:0] times_two(bit [7:0] value);
    return value[7] ? 8'((value << 1) ^ 8'h1B) : 8'(value << 1);
  endfunction

  function automatic bit [7:0] field_multiply(bit [7:0] a, bit [7:0] b);
    bit [7:0] product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = times_two(a);
    end
    return product;
  endfunction

  // Way 1 multiplies byte j by 2^(j+1) in GF(2^8)
  function automatic bit [7:0] key_hash(bit [151:0] key, int bytes, int way);
    bit [7:0] hash = '0;
    bit [7:0] factor = 8'h02;
    for (int j = 0; j < bytes; j++) begin
      if (way == 0)
        hash ^= key[8*j +: 8];
      else
        hash ^= field_multiply(key[8*j +: 8], factor);
      factor = times_two(factor);
    end
    return hash;
  endfunction

  function automatic endpoint_key_t endpoint_key(bit [23:0] seg_id, bit [127:0] addr);
    return {seg_id, addr};
  endfunction

  function automatic contract_key_t contract_key(bit [15:0] src_group, bit [15:0] dst_group,
                                                 bit [7:0] proto, bit [7:0] class_code);
    return {src_group, dst_group, proto, class_code};
  endfunction

  function automatic string table_name(int tbl);
    return tbl == ENDPOINT ? "endpoint" : "contract";
  endfunction

  function automatic int key_bytes(int tbl);
    return tbl == ENDPOINT ? 19 : 6;
  endfunction

  function automatic int value_bits(int tbl);
    return tbl == ENDPOINT ? 16 : 15;
  endfunction

  function automatic bit [7:0] bucket_of(int tbl, bit [151:0] key, int way);
    return key_hash(key, key_bytes(tbl), way);
  endfunction

  // Table contents and placement
  bit [15:0]  contents[2][bit [151:0]];
  bit         placement_known[2];
  bit         used[2][2][BUCKETS][2];
  bit [151:0] held[2][2][BUCKETS][2];
  int         load[2];

  // Both range copies
  int         fanout = 32;
  bit [15:0]  level_one[2][32];
  bit [255:0] level_two[2][32];
  bit [31:0]  classes[2][128];
  bit         live;

  bit [14:0]  default_action;

  change_t      changes[int];
  int           active[$];
  int           retired[$];
  int           next_change_id = 1;
  observation_t observations[$];
  string        errors[$];

  function automatic void clear_table(int tbl);
    contents[tbl].delete();
    for (int w = 0; w < 2; w++)
      for (int b = 0; b < BUCKETS; b++)
        for (int s = 0; s < 2; s++) begin
          used[tbl][w][b][s] = 0;
          held[tbl][w][b][s] = '0;
        end
    placement_known[tbl] = 1;
    load[tbl] = 0;
  endfunction

  function automatic void clear_range();
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 32; r++) begin
        level_one[c][r] = '0;
        level_two[c][r] = '0;
      end
      for (int r = 0; r < 128; r++)
        classes[c][r] = '0;
    end
    live = 0;
  endfunction

  // Clear everything
  function automatic void clear_all();
    clear_table(ENDPOINT);
    clear_table(CONTRACT);
    clear_range();
  endfunction

  function automatic bit present(int tbl, bit [151:0] key);
    return contents[tbl].exists(key);
  endfunction

  function automatic bit [15:0] value_of(int tbl, bit [151:0] key);
    return contents[tbl].exists(key) ? contents[tbl][key] : 16'h0;
  endfunction

  function automatic bit bucket_full(int tbl, int way, int bucket);
    return used[tbl][way][bucket][0] && used[tbl][way][bucket][1];
  endfunction

  // Locate the first copy in lookup order
  function automatic bit locate(int tbl, bit [151:0] key, output int way, output int slot, output int bucket);
    way = 0;
    slot = 0;
    bucket = 0;
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < 2; s++) begin
        int b = bucket_of(tbl, key, w);
        if (used[tbl][w][b][s] && held[tbl][w][b][s] == key) begin
          way = w;
          slot = s;
          bucket = b;
          return 1;
        end
      end
    return 0;
  endfunction

  // Count the buckets that hold the key
  function automatic int buckets_holding(int tbl, bit [151:0] key);
    int count = 0;
    for (int w = 0; w < 2; w++) begin
      int b = bucket_of(tbl, key, w);
      if ((used[tbl][w][b][0] && held[tbl][w][b][0] == key) || (used[tbl][w][b][1] && held[tbl][w][b][1] == key))
        count++;
    end
    return count;
  endfunction

  // Find the shortest relocation path
  function automatic int shortest_path(int tbl, bit [151:0] key);
    int queue_way[$];
    int queue_bucket[$];
    int queue_slot[$];
    int queue_depth[$];
    bit seen[2][BUCKETS][2];
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < 2; s++)
        if (!used[tbl][w][bucket_of(tbl, key, w)][s])
          return 0;
    for (int w = 0; w < 2; w++)
      for (int b = 0; b < BUCKETS; b++)
        for (int s = 0; s < 2; s++)
          seen[w][b][s] = 0;
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < 2; s++) begin
        int b = bucket_of(tbl, key, w);
        seen[w][b][s] = 1;
        queue_way.push_back(w);
        queue_bucket.push_back(b);
        queue_slot.push_back(s);
        queue_depth.push_back(1);
      end
    while (queue_way.size() > 0) begin
      int w = queue_way.pop_front();
      int b = queue_bucket.pop_front();
      int s = queue_slot.pop_front();
      int depth = queue_depth.pop_front();
      int other = 1 - w;
      int target = bucket_of(tbl, held[tbl][w][b][s], other);
      if (depth > MAX_MOVES)
        continue;
      for (int t = 0; t < 2; t++)
        if (!used[tbl][other][target][t])
          return depth;
      for (int t = 0; t < 2; t++)
        if (!seen[other][target][t]) begin
          seen[other][target][t] = 1;
          queue_way.push_back(other);
          queue_bucket.push_back(target);
          queue_slot.push_back(t);
          queue_depth.push_back(depth + 1);
        end
    end
    return -1;
  endfunction

  // Rebuild the placement after a relocating insert. Every choice of slots along the path is tried, and
  // the placement becomes unknown as soon as a second one fits. The choice for the last step changes
  // fastest, because only a free slot ends a path.
  function automatic void follow_moves(int tbl, bit [151:0] key, int way, int slot, int bucket, int moves);
    int solutions = 0;
    int chosen = 0;
    for (int choice = 0; choice < (1 << moves); choice++) begin
      int path_way[$];
      int path_bucket[$];
      int path_slot[$];
      bit valid = 1;
      path_way.push_back(way);
      path_bucket.push_back(bucket);
      path_slot.push_back(slot);
      for (int step = 0; step < moves && valid; step++) begin
        int w = path_way[step];
        int b = path_bucket[step];
        int s = path_slot[step];
        int other = 1 - w;
        int t = (choice >> (moves - 1 - step)) & 1;
        int target;
        if (!used[tbl][w][b][s]) begin
          valid = 0;
          break;
        end
        target = bucket_of(tbl, held[tbl][w][b][s], other);
        for (int k = 0; k < path_way.size(); k++)
          if (path_way[k] == other && path_bucket[k] == target && path_slot[k] == t)
            valid = 0;
        if (step == moves - 1 ? used[tbl][other][target][t] : !used[tbl][other][target][t])
          valid = 0;
        path_way.push_back(other);
        path_bucket.push_back(target);
        path_slot.push_back(t);
      end
      if (valid) begin
        solutions++;
        chosen = choice;
      end
      if (solutions > 1)
        break;
    end
    if (solutions != 1) begin
      placement_known[tbl] = 0;
      return;
    end
    begin
      int w = way;
      int b = bucket;
      int s = slot;
      bit [151:0] carried = key;
      for (int step = 0; step <= moves; step++) begin
        bit [151:0] evicted = held[tbl][w][b][s];
        int other = 1 - w;
        held[tbl][w][b][s] = carried;
        used[tbl][w][b][s] = 1;
        if (step == moves)
          break;
        carried = evicted;
        b = bucket_of(tbl, evicted, other);
        s = (chosen >> (moves - 1 - step)) & 1;
        w = other;
      end
    end
  endfunction

  // Encode a bucket row
  function automatic bit [383:0] table_row(int tbl, int way, int bucket);
    bit [383:0] row = '0;
    for (int s = 0; s < 2; s++)
      if (used[tbl][way][bucket][s]) begin
        bit [151:0] key = held[tbl][way][bucket][s];
        if (tbl == ENDPOINT)
          row[192*s +: 192] = {1'b1, key, contents[tbl][key], 23'h0};
        else
          row[64*s +: 64] = {1'b1, key[47:0], contents[tbl][key][14:0]};
      end
    return row;
  endfunction

  function automatic void check_location(int tbl, bit [151:0] key, status_t status, string what);
    int w;
    int s;
    int b;
    if (status.bucket != bucket_of(tbl, key, status.way))
      errors.push_back($sformatf("%s %s reported bucket %0d in way %0d, hash gives %0d", table_name(tbl), what,
                                 status.bucket, status.way, bucket_of(tbl, key, status.way)));
    if (placement_known[tbl] && locate(tbl, key, w, s, b) &&
        (status.way != w || status.slot != s || status.bucket != b))
      errors.push_back($sformatf("%s %s reported way %0d slot %0d bucket %0d, %s",
                                 table_name(tbl), what, status.way, status.slot, status.bucket,
                                 $sformatf("first copy is at way %0d slot %0d bucket %0d", w, s, b)));
  endfunction

  // Check and apply an insert
  function automatic void check_insert(int tbl, bit [151:0] key, bit [15:0] value, status_t status);
    bit was_present = contents[tbl].exists(key);
    int path = placement_known[tbl] ? shortest_path(tbl, key) : -2;
    int way = status.way;
    int bucket = status.bucket;
    int slot = status.slot;
    string name = table_name(tbl);
    if (status.code == CODE_PATH_LOST)
      errors.push_back($sformatf("%s insert ended with path lost although nothing else writes the table", name));
    if (was_present) begin
      if (status.code != CODE_DONE || !status.found || !status.replaced || status.moves != 0)
        errors.push_back($sformatf("%s insert of a present key: %s", name, status_text(status)));
      check_location(tbl, key, status, "replace");
      contents[tbl][key] = value;
      return;
    end
    if (status.found || status.replaced)
      errors.push_back($sformatf("%s insert of a new key reported it found: %s", name, status_text(status)));
    if (status.code == CODE_FULL) begin
      if (status.moves != 0)
        errors.push_back($sformatf("%s refused insert reported %0d moves", name, status.moves));
      if (path >= 0)
        errors.push_back($sformatf("%s insert refused at load %0d although a path of %0d moves exists",
                                   name, load[tbl], path));
      return;
    end
    if (status.code != CODE_DONE) begin
      errors.push_back($sformatf("%s insert: %s", name, status_text(status)));
      return;
    end
    if (bucket != bucket_of(tbl, key, way))
      errors.push_back($sformatf("%s insert reported bucket %0d in way %0d, hash gives %0d",
                                 name, bucket, way, bucket_of(tbl, key, way)));
    if (status.moves > MAX_MOVES)
      errors.push_back($sformatf("%s insert reported %0d moves", name, status.moves));
    contents[tbl][key] = value;
    load[tbl]++;
    if (!placement_known[tbl])
      return;
    if (path < 0)
      errors.push_back($sformatf("%s insert succeeded at load %0d where no path of %0d moves exists",
                                 name, load[tbl] - 1, MAX_MOVES));
    if (status.moves == 0) begin
      if (path != 0)
        errors.push_back($sformatf("%s insert placed the key with no move while both buckets were full", name));
      else if (used[tbl][way][bucket][slot])
        errors.push_back($sformatf("%s insert wrote way %0d bucket %0d slot %0d, which was taken",
                                   name, way, bucket, slot));
      else if (way == 1 && !bucket_full(tbl, 0, bucket_of(tbl, key, 0)))
        errors.push_back($sformatf("%s insert used way 1 while way 0 bucket %0d had a free slot",
                                   name, bucket_of(tbl, key, 0)));
      used[tbl][way][bucket][slot] = 1;
      held[tbl][way][bucket][slot] = key;
    end else begin
      if (path == 0)
        errors.push_back($sformatf("%s insert moved %0d entries while a bucket had a free slot",
                                   name, status.moves));
      else if (path > 0 && status.moves < path)
        errors.push_back($sformatf("%s insert reported %0d moves, the shortest path has %0d",
                                   name, status.moves, path));
      follow_moves(tbl, key, way, slot, bucket, status.moves);
    end
  endfunction

  // Check and apply a delete
  function automatic void check_delete(int tbl, bit [151:0] key, status_t status);
    string name = table_name(tbl);
    if (!contents[tbl].exists(key)) begin
      if (status.code != CODE_NOT_FOUND || status.found)
        errors.push_back($sformatf("%s delete of an absent key: %s", name, status_text(status)));
      return;
    end
    if (status.code != CODE_DONE || !status.found)
      errors.push_back($sformatf("%s delete of a present key: %s", name, status_text(status)));
    check_location(tbl, key, status, "delete");
    contents[tbl].delete(key);
    load[tbl]--;
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < 2; s++)
        if (used[tbl][w][bucket_of(tbl, key, w)][s] && held[tbl][w][bucket_of(tbl, key, w)][s] == key)
          used[tbl][w][bucket_of(tbl, key, w)][s] = 0;
  endfunction

  // Check a find
  function automatic void check_find(int tbl, bit [151:0] key, status_t status, bit [31:0] result);
    string name = table_name(tbl);
    bit [31:0] mask = (32'h1 << value_bits(tbl)) - 1;
    if (!contents[tbl].exists(key)) begin
      if (status.code != CODE_NOT_FOUND || status.found)
        errors.push_back($sformatf("%s find of an absent key: %s", name, status_text(status)));
      return;
    end
    if (status.code != CODE_DONE || !status.found)
      errors.push_back($sformatf("%s find of a present key: %s", name, status_text(status)));
    if ((result & mask) != (32'(contents[tbl][key]) & mask))
      errors.push_back($sformatf("%s find returned 0x%0h, expected 0x%0h", name, result & mask, contents[tbl][key]));
    check_location(tbl, key, status, "find");
  endfunction

  function automatic bit [7:0] classify(bit copy, bit [15:0] port);
    int i = 0;
    int k = 0;
    int interval;
    for (int j = 1; j < fanout; j++)
      if (level_one[copy][j] <= port)
        i++;
    for (int m = 1; m < 16; m++)
      if (level_two[copy][i][16*m +: 16] <= port)
        k++;
    interval = 16 * i + k;
    return classes[copy][interval / 4][8 * (interval % 4) +: 8];
  endfunction

  // Predict a READ where the model can
  function automatic bit read_row(bit [2:0] table_code, bit [7:0] index, output bit [383:0] row);
    row = '0;
    case (table_code)
      TABLE_EP0, TABLE_EP1: begin
        if (!placement_known[ENDPOINT])
          return 0;
        row = table_row(ENDPOINT, table_code == TABLE_EP1, index);
      end
      TABLE_CT0, TABLE_CT1: begin
        if (!placement_known[CONTRACT])
          return 0;
        row = table_row(CONTRACT, table_code == TABLE_CT1, index);
      end
      TABLE_L2:
        row[255:0] = level_two[index[5]][index[4:0]];
      TABLE_CLASSES:
        row[31:0] = classes[index[7]][index[6:0]];
      TABLE_L1: begin
        if (index[4:0] >= fanout)
          return 0;
        row[15:0] = level_one[index[5]][index[4:0]];
      end
      default:
        row[0] = live;
    endcase
    return 1;
  endfunction

  // Open a change
  function automatic int open_change(change_kind_t kind, bit [151:0] key, bit new_present, bit [15:0] new_value,
                                     longint cycle, bit [7:0] reach);
    change_t item;
    int id = next_change_id++;
    item.kind = kind;
    item.key = key;
    item.new_present = new_present;
    item.new_value = new_value;
    item.open_cycle = cycle;
    item.close_cycle = -1;
    item.closed = 0;
    item.final_variant = 0;
    item.reach = reach;
    item.last_old = -1;
    item.first_new = 64'h7FFF_FFFF_FFFF_FFFF;
    changes[id] = item;
    active.push_back(id);
    if (active.size() > MAX_CHANGES)
      errors.push_back("more table changes open than the model follows");
    return id;
  endfunction

  function automatic string change_text(int id);
    case (changes[id].kind)
      CHANGE_ENDPOINT:
        return $sformatf("the %s of endpoint 0x%038h", changes[id].new_present ? "insert" : "delete", changes[id].key);
      CHANGE_CONTRACT:
        return $sformatf("the %s of rule 0x%012h", changes[id].new_present ? "insert" : "delete",
                         changes[id].key[47:0]);
      default:
        return "the copy swap";
    endcase
  endfunction

  // Close a change
  function automatic void close_change(int id, bit final_variant, longint cycle);
    changes[id].closed = 1;
    changes[id].final_variant = final_variant;
    changes[id].close_cycle = cycle;
    foreach (active[i])
      if (active[i] == id) begin
        active.delete(i);
        break;
      end
    retired.push_back(id);
    if (final_variant && changes[id].kind == CHANGE_COPY)
      live = !live;
    if (!final_variant)
      foreach (observations[i])
        if (observations[i].change_id == id && observations[i].variant)
          errors.push_back($sformatf("slice %0d saw %s at cycle %0d, but the command changed nothing",
                                     observations[i].slice, change_text(id), observations[i].accept_cycle));
  endfunction

  function automatic bit [15:0] endpoint_group(endpoint_key_t key, int world);
    bit [15:0] group = value_of(ENDPOINT, key);
    foreach (active[i])
      if (world[i] && changes[active[i]].kind == CHANGE_ENDPOINT && changes[active[i]].key == key)
        group = changes[active[i]].new_present ? changes[active[i]].new_value : 16'h0;
    return group;
  endfunction

  function automatic bit [14:0] contract_action(contract_key_t key, int world);
    bit [14:0] action = present(CONTRACT, key) ? value_of(CONTRACT, key) : default_action;
    foreach (active[i])
      if (world[i] && changes[active[i]].kind == CHANGE_CONTRACT && changes[active[i]].key[47:0] == key)
        action = changes[active[i]].new_present ? changes[active[i]].new_value[14:0] : default_action;
    return action;
  endfunction

  function automatic bit live_copy(int world);
    bit copy = live;
    foreach (active[i])
      if (world[i] && changes[active[i]].kind == CHANGE_COPY)
        copy = !copy;
    return copy;
  endfunction

  function automatic outcome_t lookup(descriptor_t desc, int world);
    outcome_t outcome;
    bit [7:0] class_code = classify(live_copy(world), desc.dport);
    outcome.src_group = endpoint_group(endpoint_key(desc.seg_id, desc.src_addr), world);
    outcome.dst_group = endpoint_group(endpoint_key(desc.seg_id, desc.dst_addr), world);
    outcome.action = contract_action(contract_key(outcome.src_group, outcome.dst_group, desc.proto, class_code),
                                     world);
    return outcome;
  endfunction

  // Predict a descriptor at acceptance
  function automatic void predict(ref expectation_t item);
    int count = active.size() > MAX_CHANGES ? MAX_CHANGES : active.size();
    item.change_count = count;
    for (int i = 0; i < count; i++)
      item.change_id[i] = active[i];
    item.worlds = 1 << count;
    for (int world = 0; world < item.worlds; world++)
      item.outcome[world] = lookup(item.desc, world);
  endfunction

  function automatic void record(int id, int slice, longint accept_cycle, bit variant);
    observation_t observation;
    observation.change_id = id;
    observation.slice = slice;
    observation.accept_cycle = accept_cycle;
    observation.variant = variant;
    observations.push_back(observation);
    if (variant) begin
      if (accept_cycle <= changes[id].last_old)
        errors.push_back($sformatf("slice %0d saw %s at cycle %0d, but one accepted at cycle %0d saw the old state",
                                   slice, change_text(id), accept_cycle, changes[id].last_old));
      if (accept_cycle < changes[id].first_new)
        changes[id].first_new = accept_cycle;
      if (changes[id].closed && !changes[id].final_variant)
        errors.push_back($sformatf("slice %0d saw %s at cycle %0d, but the command changed nothing",
                                   slice, change_text(id), accept_cycle));
    end else begin
      if (accept_cycle >= changes[id].first_new)
        errors.push_back($sformatf("slice %0d saw the state before %s at cycle %0d, after cycle %0d saw it",
                                   slice, change_text(id), accept_cycle, changes[id].first_new));
      if (accept_cycle > changes[id].last_old)
        changes[id].last_old = accept_cycle;
    end
  endfunction

  // Record what a result showed
  function automatic void observe(int slice, expectation_t item, int matched_worlds);
    for (int i = 0; i < item.change_count; i++) begin
      bit seen_old = 0;
      bit seen_new = 0;
      for (int world = 0; world < item.worlds; world++)
        if (matched_worlds[world]) begin
          if (world[i])
            seen_new = 1;
          else
            seen_old = 1;
        end
      if (seen_old != seen_new)
        record(item.change_id[i], slice, item.accept_cycle, seen_new);
    end
  endfunction

  // Drop a change cut short by a reset
  function automatic void abandon_change(int id);
    foreach (active[i])
      if (active[i] == id) begin
        active.delete(i);
        break;
      end
    forget_change(id);
  endfunction

  // Learn placement from a READ row
  function automatic void learn_row(int tbl, int way, int bucket, bit [383:0] row);
    for (int s = 0; s < 2; s++) begin
      bit valid;
      bit [151:0] key = '0;
      bit [15:0] value;
      if (tbl == ENDPOINT) begin
        valid = row[192*s + 191];
        key = row[192*s + 39 +: 152];
        value = row[192*s + 23 +: 16];
      end else begin
        valid = row[64*s + 63];
        key[47:0] = row[64*s + 15 +: 48];
        value = {1'b0, row[64*s +: 15]};
      end
      used[tbl][way][bucket][s] = valid;
      held[tbl][way][bucket][s] = valid ? key : '0;
      if (valid && (!contents[tbl].exists(key) || contents[tbl][key] != value))
        errors.push_back($sformatf("%s way %0d bucket %0d slot %0d holds unknown key 0x%038h value 0x%04h",
                                   table_name(tbl), way, bucket, s, key, value));
      if (valid && bucket_of(tbl, key, way) != bucket)
        errors.push_back($sformatf("%s way %0d bucket %0d slot %0d holds a key that hashes to bucket %0d",
                                   table_name(tbl), way, bucket, s, bucket_of(tbl, key, way)));
    end
  endfunction

  // Forget a checked change
  function automatic void forget_change(int id);
    observation_t kept[$];
    foreach (observations[i])
      if (observations[i].change_id != id)
        kept.push_back(observations[i]);
    observations = kept;
    changes.delete(id);
  endfunction

endpackage

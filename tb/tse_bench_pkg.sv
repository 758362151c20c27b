// Lorcha-TSE testbench scoreboard

`timescale 1ns / 1ps

package tse_bench_pkg;

  localparam logic [63:0] ALL_ONES = '1;
  localparam logic [63:0] ABORT_LANE = 64'h8000_0000_0000_0000;
  localparam logic [255:0] ABORT_FLIT = {4{ABORT_LANE}};
  localparam logic [63:0] THETA_MAX = 64'h7fff_ffff_ffff_ffff;
  localparam int GROUPS = 24;
  localparam int SLICES = 8;
  localparam int REBUILD_COUNT = 960;
  localparam int KEEP = 512;
  localparam int PROBES = 8;

  // Distinct count at which a rebuild becomes possible, allowing for in-flight duplicates
  localparam int REBUILD_MARGIN_COUNT = 950;

  // New distinct hashes after a rebuild before the next one can start (952 less 520)
  localparam int REBUILD_GAP = REBUILD_COUNT - PROBES - KEEP - PROBES;

  localparam byte LOG_HASH = 0;
  localparam byte LOG_REPEAT = 1;
  localparam byte LOG_UNION = 2;

  localparam int OP_UPDATE = 0;
  localparam int OP_UNION = 1;
  localparam int OP_INTERSECT = 2;
  localparam int OP_DUMP = 3;
  localparam int OP_CONFIG = 4;

  localparam int CMD_SEED = 0;
  localparam int CMD_ENABLE = 1;
  localparam int CMD_STATUS = 2;
  localparam int CMD_CLEAR = 3;

  localparam int KIND_DUMP = 0;
  localparam int KIND_INTERSECT = 1;
  localparam int KIND_STATUS = 2;

  localparam byte SURE = 1;
  localparam byte MAYBE = 2;

  typedef struct packed {
    logic head;
    logic tail;
    logic [255:0] data;
  } flit_t;

  function automatic logic [62:0] mix_hash(logic [63:0] key, logic [63:0] seed);
    logic [63:0] x;
    x = key ^ seed;
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x[63:1];
  endfunction

  function automatic logic [63:0] lane(logic [255:0] data, int index);
    return data[64*index +: 64];
  endfunction

  function automatic logic [255:0] header(int opcode, int group, int last_items);
    logic [255:0] word;
    word = '0;
    word[2:0] = 3'(opcode);
    word[12:8] = 5'(group);
    word[17:16] = 2'(last_items);
    return word;
  endfunction

  function automatic logic [255:0] pack4(logic [63:0] a, logic [63:0] b, logic [63:0] c, logic [63:0] d);
    return {d, c, b, a};
  endfunction

  // Scoreboard state of one group
  class GroupModel;
    logic [63:0] seeds[$];
    bit enables[$];
    int config_version;
    logic [63:0] theta_bound;
    logic [63:0] theta_floor;
    bit union_thetas[logic [63:0]];
    byte offered[logic [62:0]];
    int below;
    int max_below;
    bit exact;
    bit unknown;
    int epoch;
    logic [63:0] last_theta;
    int last_epoch;
    int union_rebuilds;
    longint union_start;
    longint rebuild_due;

    // Offers in arrival order since the last clear, for the rebuild checks
    logic [63:0] log_value[$];
    byte log_kind[$];
    bit log_sure[$];

    // Last theta read back in a dump or status reply, and the log size at its request
    bit anchor_valid;
    logic [63:0] anchor_theta;
    int anchor_size;

    function new();
      seeds = {64'd0};
      enables = {1'b1};
      config_version = 0;
      epoch = 0;
      last_epoch = -1;
      max_below = 0;
      union_rebuilds = 0;
      union_start = 0;
      rebuild_due = -1;
      clear();
    endfunction

    function void clear();
      theta_bound = THETA_MAX;
      theta_floor = 0;
      union_thetas.delete();
      offered.delete();
      below = 0;
      exact = 1;
      unknown = 0;
      epoch++;
      log_value.delete();
      log_kind.delete();
      log_sure.delete();
      anchor_valid = 1;
      anchor_theta = THETA_MAX;
      anchor_size = 0;
    endfunction

    function void note(logic [63:0] value, byte kind, bit sure);
      log_value.push_back(value);
      log_kind.push_back(kind);
      log_sure.push_back(sure);
    endfunction

    function void recount();
      below = offered.size();
    endfunction

    function void admit(logic [62:0] h, byte how);
      if ({1'b0, h} >= theta_bound)
        return;
      if (offered.exists(h)) begin
        note({1'b0, h}, LOG_REPEAT, how == SURE);
        if (how == SURE)
          offered[h] = SURE;
        return;
      end
      note({1'b0, h}, LOG_HASH, how == SURE);
      offered[h] = how;
      below++;
      if (below > max_below)
        max_below = below;
      if (below >= REBUILD_MARGIN_COUNT) begin
        exact = 0;
        theta_floor = 0;
      end
    endfunction

    // Insert a hash through the enable, which may itself be uncertain
    function void insert(logic [63:0] item, byte how);
      bit any_on;
      bit all_on;
      if (item[63])
        return;
      any_on = 0;
      all_on = 1;
      foreach (enables[i]) begin
        any_on |= enables[i];
        all_on &= enables[i];
      end
      if (!any_on)
        return;
      admit(item[62:0], (all_on && how == SURE) ? SURE : MAYBE);
    endfunction

    function void update(logic [63:0] key, byte how);
      if (seeds.size() == 1) begin
        insert({1'b0, mix_hash(key, seeds[0])}, how);
      end else begin
        foreach (seeds[i])
          insert({1'b0, mix_hash(key, seeds[i])}, MAYBE);
      end
    endfunction

    function bit any_enable();
      foreach (enables[i])
        if (enables[i])
          return 1;
      return 0;
    endfunction

    function bit all_enable();
      foreach (enables[i])
        if (!enables[i])
          return 0;
      return 1;
    endfunction

    function bit any_sure();
      foreach (offered[h])
        if (offered[h] == SURE)
          return 1;
      return 0;
    endfunction

    // A union may start a rebuild if it may lower theta while the group may retain hashes
    function bit union_may_rebuild(logic [63:0] source);
      return any_enable() && source < theta_bound && offered.size() > 0;
    endfunction

    function bit union_must_rebuild(logic [63:0] source, byte how);
      return all_enable() && how == SURE && exact && !unknown && source < theta_bound && any_sure();
    endfunction

    // A union that surely lowers theta also drops every hash at or above it
    function void lower_theta(logic [63:0] source, byte how);
      logic [62:0] above[$];
      if (!any_enable())
        return;
      note(source, LOG_UNION, all_enable() && how == SURE);
      union_thetas[source] = 1;
      theta_floor = 0;
      if (all_enable() && how == SURE) begin
        if (source < theta_bound) begin
          theta_bound = source;
          foreach (offered[h])
            if ({1'b0, h} >= theta_bound)
              above.push_back(h);
          foreach (above[i])
            offered.delete(above[i]);
          recount();
        end
      end else begin
        exact = 0;
      end
    endfunction

    // After a rebuild of known hashes, theta is the 513th-smallest of those that were not in flight,
    // so it lies between the 513th- and 521st-smallest admitted hash. Drop what lies above that.
    function bit settle_rebuild();
      logic [62:0] kept[$];
      logic [62:0] above[$];
      foreach (offered[h]) begin
        if (offered[h] != SURE)
          return 0;
        if ({1'b0, h} < theta_bound)
          kept.push_back(h);
      end
      kept.sort();
      if (kept.size() > KEEP) begin
        theta_floor = {1'b0, kept[KEEP]};
        theta_bound = {1'b0, kept[(kept.size() > KEEP + PROBES) ? KEEP + PROBES : kept.size() - 1]};
        foreach (offered[h])
          if ({1'b0, h} > theta_bound)
            above.push_back(h);
        foreach (above[i])
          offered.delete(above[i]);
      end
      recount();
      return 1;
    endfunction

    function void write_seed(logic [63:0] value, byte how);
      config_version++;
      if (how == SURE) begin
        seeds = {value};
      end else begin
        seeds.push_back(value);
      end
    endfunction

    function void write_enable(bit value, byte how);
      config_version++;
      if (how == SURE) begin
        enables = {value};
      end else begin
        enables.push_back(value);
      end
    endfunction
  endclass

  // One reply that the scoreboard expects, with the group state it must match
  class Expect;
    int kind;
    int group;
    bit optional;
    int serial;
    GroupModel source;
    bit exact;
    bit unknown;
    logic [63:0] theta_bound;
    logic [63:0] theta_floor;
    bit union_thetas[logic [63:0]];
    byte offered[logic [62:0]];
    int epoch;
    int config_version;
    logic [63:0] seeds[$];
    bit enables[$];
    logic [63:0] request[$];
    byte request_how[$];
    int received;
    int log_size;

    function new(int kind, int group, GroupModel model, int serial);
      this.kind = kind;
      this.group = group;
      this.serial = serial;
      optional = 0;
      source = model;
      exact = model.exact;
      unknown = model.unknown;
      theta_bound = model.theta_bound;
      theta_floor = model.theta_floor;
      union_thetas = model.union_thetas;
      epoch = model.epoch;
      config_version = model.config_version;
      seeds = model.seeds;
      enables = model.enables;
      offered = model.offered;
      received = 0;
      log_size = model.log_value.size();
    endfunction
  endclass

  // A reply as it arrives on the egress link
  class Reply;
    int kind;
    int group;
    logic [63:0] items[$];
    bit damaged;
    bit orphan;
    int packets;
    Expect entry;

    function new(int kind, int group);
      this.kind = kind;
      this.group = group;
      damaged = 0;
      orphan = 0;
      packets = 0;
      entry = null;
    endfunction
  endclass

  // A packet waiting in the ingress driver
  class Packet;
    flit_t flits[$];
    int tag;

    function new(int tag = 0);
      this.tag = tag;
    endfunction

    function void add(logic head, logic tail, logic [255:0] data);
      flit_t flit;
      flit.head = head;
      flit.tail = tail;
      flit.data = data;
      flits.push_back(flit);
    endfunction
  endclass

  // Items that wait to be sent to one group
  class ItemList;
    logic [63:0] items[$];
  endclass

  // A reply from a case file
  class FileReply;
    int kind;
    int group;
    logic [63:0] items[$];
  endclass

endpackage

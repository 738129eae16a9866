package ccu_tb_pkg;

  localparam int unsigned HIST_SAMPLES = 1024;
  localparam bit [31:0] LFSR_TAPS = 32'h8020_0003;
  localparam bit [31:0] PAD_SOURCE = 32'hFFFF_FFFF;

  // own generator, so that runs repeat in every simulator
  int unsigned random_state = 32'h1;

  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) random_state = 32'h1;
    repeat (8) void'(random_word());
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random_word() % limit;
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // one graph tile: the host's edge lists and the results they must give
  class tile_job;
    string name;
    bit [31:0] base;
    bit [31:0] count;
    bit [31:0] seed;
    bit [10:0] samples;
    bit full_pass1;

    // neighbour lists by source, in stored order
    bit [31:0] neighbours[bit [31:0]][$];

    // edges {destination, source}, padded to whole beats
    bit [63:0] pass1[$];
    bit [63:0] pass2[$];
    int unsigned pass1_beats;
    int unsigned pass2_beats;

    bit [31:0] label[];
    bit [31:0] out_of_tile;
    bit [31:0] handled;
    bit [31:0] links_min;
    bit [31:0] links_max;
    bit [31:0] dominant;
    bit [31:0] collisions;
    int unsigned hist_draws;
    bit [31:0] pass1_out_of_tile;
    bit [31:0] pass1_handled;

    // roots after pass 1, which the histogram samples
    bit [31:0] root1[];

    local int unsigned union_parent[];

    function new(string name, bit [31:0] base, bit [31:0] count, bit [31:0] seed);
      this.name = name;
      this.base = base;
      this.count = count;
      this.seed = seed;
      this.samples = '0;
      this.full_pass1 = 1'b0;
    endfunction

    // HIST_SAMPLES 0 takes the full 1,024
    function int unsigned hist_samples();
      return samples == 0 ? HIST_SAMPLES : 32'(samples);
    endfunction

    function bit in_tile(bit [31:0] id);
      return id[31:12] == base[31:12] && {20'h0, id[11:0]} < count;
    endfunction

    function bit [31:0] vertex(int unsigned index);
      return {base[31:12], index[11:0]};
    endfunction

    // an ID outside the tile, often sharing the low bits of a tile vertex
    function bit [31:0] outside_vertex();
      int unsigned choice = random_below(3);
      bit [11:0] low = 12'(random_below(4096));
      if (choice == 0 && count < 4096)
        return {base[31:12], 12'(count + random_below(4096 - count))};
      if (choice == 1)
        return {base[31:12] - 20'd1, low};
      return {base[31:12] + 20'd1, low};
    endfunction

    function void add_arc(bit [31:0] source, bit [31:0] target, int position = -1);
      if (!neighbours.exists(source)) neighbours[source] = {};
      if (position < 0 || position >= neighbours[source].size())
        neighbours[source].push_back(target);
      else
        neighbours[source].insert(position, target);
    endfunction

    function void add_pair(bit [31:0] first, bit [31:0] second);
      add_arc(first, second);
      if (first != second) add_arc(second, first);
    endfunction

    function void add_local_pair(int unsigned first, int unsigned second);
      add_pair(vertex(first), vertex(second));
    endfunction

    function int unsigned list_size(int unsigned index);
      bit [31:0] id = vertex(index);
      if (!neighbours.exists(id)) return 0;
      return neighbours[id].size();
    endfunction

    // a path gives each member at most two entries, so pass 1 joins the whole group
    function void add_path(int unsigned members[$]);
      for (int i = 1; i < members.size(); i++) add_local_pair(members[i - 1], members[i]);
    endfunction

    // gives a vertex two list entries inside its own group, so that the next one is a third
    function void fill_first_two(int unsigned index, int unsigned group[$]);
      while (list_size(index) < 2) begin
        int unsigned partner = group[random_below(group.size())];
        if (partner != index) add_local_pair(index, partner);
      end
    endfunction

    // each member hangs off a random earlier one, which keeps union-find trees shallow
    function void add_tree(int unsigned members[$]);
      for (int i = 1; i < members.size(); i++) add_local_pair(members[i], members[random_below(i)]);
    endfunction

    function void shuffle(ref int unsigned items[$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int unsigned j = random_below(i + 1);
        int unsigned swap = items[i];
        items[i] = items[j];
        items[j] = swap;
      end
    endfunction

    // random components, one of them a large tree, with extra and crossing edges,
    // out-of-tile neighbours at any list position and self loops
    function void random_graph(int unsigned large_percent, int unsigned extra_pairs,
                               int unsigned cross_pairs, int unsigned outside_arcs,
                               int unsigned self_loops);
      int unsigned order[$];
      int unsigned large_size;
      int unsigned group_of[];
      int unsigned next;

      for (int unsigned i = 0; i < count; i++) order.push_back(i);
      shuffle(order);
      group_of = new[count];

      large_size = count * large_percent / 100;
      next = 0;
      while (next < count) begin
        int unsigned size = next == 0 ? large_size : 1 + random_below(9);
        int unsigned members[$];
        if (size == 0) size = 1;
        if (next + size > count) size = count - next;
        for (int unsigned i = 0; i < size; i++) begin
          members.push_back(order[next + i]);
          group_of[order[next + i]] = next;
        end
        if (next == 0) begin
          add_tree(members);
        end else begin
          if (random_percent(50)) members.sort();
          add_path(members);
        end
        next += size;
      end

      for (int unsigned i = 0; i < extra_pairs; i++) begin
        int unsigned first = random_below(count);
        int unsigned second = random_below(count);
        int unsigned tries = 0;
        while (group_of[second] != group_of[first] && tries < 20) begin
          second = random_below(count);
          tries++;
        end
        add_local_pair(first, second);
      end

      for (int unsigned i = 0; i < cross_pairs; i++)
        add_local_pair(random_below(count), random_below(count));

      for (int unsigned i = 0; i < outside_arcs; i++) begin
        bit [31:0] source = vertex(random_below(count));
        bit [31:0] target = outside_vertex();
        add_arc(source, target, random_below(3));
        if (random_percent(50)) add_arc(target, source, random_below(3));
      end

      for (int unsigned i = 0; i < self_loops; i++) begin
        bit [31:0] source = vertex(random_below(count));
        add_arc(source, source, random_below(3));
      end
    endfunction

    // lists in source order: pass 1 takes the first two entries of each, pass 2 all
    function void build();
      bit [31:0] source;
      pass1.delete();
      pass2.delete();
      if (neighbours.first(source) != 0) begin
        do begin
          bit [31:0] list[$] = neighbours[source];
          foreach (list[i]) begin
            if (full_pass1 || i < 2) pass1.push_back({list[i], source});
            pass2.push_back({list[i], source});
          end
        end while (neighbours.next(source) != 0);
      end
      pad(pass1);
      pad(pass2);
      compute();
    endfunction

    function void pad(ref bit [63:0] edges[$]);
      while (edges.size() % 4 != 0) edges.push_back({random_word(), PAD_SOURCE});
    endfunction

    function bit [255:0] beat(bit second, int unsigned index);
      bit [255:0] data;
      for (int unsigned slot = 0; slot < 4; slot++)
        data[64 * slot +: 64] = second ? pass2[4 * index + slot] : pass1[4 * index + slot];
      return data;
    endfunction

    function void load_beat(bit second, bit [255:0] data);
      for (int unsigned slot = 0; slot < 4; slot++) begin
        if (second) pass2.push_back(data[64 * slot +: 64]);
        else pass1.push_back(data[64 * slot +: 64]);
      end
    endfunction

    function int unsigned find(int unsigned index);
      while (union_parent[index] != index) begin
        union_parent[index] = union_parent[union_parent[index]];
        index = union_parent[index];
      end
      return index;
    endfunction

    function void unite(int unsigned first, int unsigned second);
      first = find(first);
      second = find(second);
      if (first < second) union_parent[second] = first;
      else if (second < first) union_parent[first] = second;
    endfunction

    // position in the run of equal sources, saturating at 2
    function void positions(ref bit [63:0] edges[$], ref int unsigned position[$]);
      position.delete();
      foreach (edges[e]) begin
        if (e == 0 || edges[e][31:0] != edges[e - 1][31:0]) position.push_back(0);
        else position.push_back(position[e - 1] == 2 ? 2 : position[e - 1] + 1);
      end
    endfunction

    // the histogram of the pass-1 roots for any sample count, with this job's seed
    function void histogram(int unsigned samples, output bit [31:0] best_root,
                            output bit [31:0] dropped, output int unsigned draws);
      bit [31:0] table_root[256];
      int unsigned table_count[256];
      bit [31:0] state = seed == 0 ? 32'h1 : seed;
      int unsigned best = 0;
      int unsigned accepted = 0;
      foreach (table_count[i]) begin
        table_count[i] = 0;
        table_root[i] = 0;
      end
      best_root = 0;
      dropped = 0;
      draws = 0;
      while (accepted < samples) begin
        state = (state >> 1) ^ (state[0] ? LFSR_TAPS : 32'h0);
        draws++;
        if ({20'h0, state[11:0]} < count) begin
          bit [31:0] root = root1[state[11:0]];
          bit [7:0] bin = root[7:0] ^ {4'h0, root[11:8]};
          accepted++;
          if (table_count[bin] == 0) begin
            table_root[bin] = root;
            table_count[bin] = 1;
          end else if (table_root[bin] == root) begin
            table_count[bin]++;
          end else begin
            dropped++;
            continue;
          end
          if (table_count[bin] > best) begin
            best = table_count[bin];
            best_root = root;
          end
        end
      end
    endfunction

    function void compute();
      int unsigned position[$];
      int unsigned final_dominant;

      pass1_beats = pass1.size() / 4;
      pass2_beats = pass2.size() / 4;
      out_of_tile = 0;
      handled = 0;
      links_min = 0;
      links_max = 0;
      union_parent = new[count];
      foreach (union_parent[i]) union_parent[i] = i;

      // pass 1
      positions(pass1, position);
      foreach (pass1[e]) begin
        bit [31:0] source = pass1[e][31:0];
        bit [31:0] target = pass1[e][63:32];
        if (!in_tile(source) || !in_tile(target)) begin
          out_of_tile++;
        end else begin
          handled++;
          if (position[e] < 2) begin
            links_min++;
            links_max++;
            unite(32'(source[11:0]), 32'(target[11:0]));
          end
        end
      end
      pass1_out_of_tile = out_of_tile;
      pass1_handled = handled;

      root1 = new[count];
      foreach (root1[i]) root1[i] = vertex(find(i));
      histogram(hist_samples(), dominant, collisions, hist_draws);

      // pass 2: every third or later entry joins, whoever skips it
      positions(pass2, position);
      foreach (pass2[e]) begin
        bit [31:0] source = pass2[e][31:0];
        bit [31:0] target = pass2[e][63:32];
        if (!in_tile(source) || !in_tile(target)) out_of_tile++;
        else begin
          handled++;
          if (position[e] >= 2) unite(32'(source[11:0]), 32'(target[11:0]));
        end
      end

      label = new[count];
      foreach (label[i]) label[i] = vertex(find(i));
      final_dominant = find(32'(dominant[11:0]));

      // a non-root source keeps its pass-1 root as parent through Filter, while a root
      // source may be hooked during Filter, directly under D or elsewhere, so its
      // edges may go either way
      foreach (pass2[e]) begin
        bit [31:0] source = pass2[e][31:0];
        bit [31:0] target = pass2[e][63:32];
        if (in_tile(source) && in_tile(target) && position[e] >= 2) begin
          bit [31:0] root = root1[source[11:0]];
          if (source != root) begin
            if (root != dominant) begin
              links_min++;
              links_max++;
            end
          end else if (source == dominant ||
                       (source > dominant && find(32'(source[11:0])) == final_dominant)) begin
            links_max++;
          end else begin
            links_min++;
            links_max++;
          end
        end
      end
    endfunction

  endclass

endpackage

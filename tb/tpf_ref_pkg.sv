`timescale 1ns/1ps

package tpf_ref_pkg;

  import tpf_voxel_pkg::*;

  localparam int OP_FILL    = 1;
  localparam int OP_EVICT   = 2;
  localparam int OP_REFINE  = 3;
  localparam int OP_COARSEN = 4;
  localparam int OP_BARRIER = 5;

  localparam int STATUS_PRESENT = 0;
  localparam int STATUS_EMPTY   = 1;
  localparam int STATUS_COARSER = 2;
  localparam int STATUS_REFINED = 3;

  localparam int UPDATE_FUSED   = 0;
  localparam int UPDATE_DROPPED = 1;
  localparam int UPDATE_UNKNOWN = 2;
  localparam int UPDATE_OPEN    = 3;

  // brick identity {level, bz, by, bx}, keys at the brick's own level
  typedef bit [37:0] brick_id_t;

  function automatic brick_id_t make_id(int bx, int by, int bz, int level);
    brick_id_t id;
    id[11:0]  = bx[11:0];
    id[23:12] = by[11:0];
    id[35:24] = bz[11:0];
    id[37:36] = level[1:0];
    return id;
  endfunction

  function automatic int id_x(brick_id_t id);
    return int'(id[11:0]);
  endfunction

  function automatic int id_y(brick_id_t id);
    return int'(id[23:12]);
  endfunction

  function automatic int id_z(brick_id_t id);
    return int'(id[35:24]);
  endfunction

  function automatic int id_level(brick_id_t id);
    return int'(id[37:36]);
  endfunction

  function automatic int id_axis(brick_id_t id, int axis);
    return int'(id[12*axis +: 12]);
  endfunction

  function automatic brick_id_t id_parent(brick_id_t id);
    return make_id(id_x(id) >> 1, id_y(id) >> 1, id_z(id) >> 1, id_level(id) + 1);
  endfunction

  function automatic brick_id_t id_child(brick_id_t id, int c);
    return make_id(2 * id_x(id) + c[0], 2 * id_y(id) + c[1], 2 * id_z(id) + c[2], id_level(id) - 1);
  endfunction

  function automatic brick_id_t id_at_level(bit [35:0] key0, int level);
    return make_id(int'(key0[11:0]) >> level, int'(key0[23:12]) >> level, int'(key0[35:24]) >> level, level);
  endfunction

  function automatic bit [35:0] key_of(int bx, int by, int bz);
    return {bz[11:0], by[11:0], bx[11:0]};
  endfunction

  function automatic string id_name(brick_id_t id);
    return $sformatf("L%0d(%0d,%0d,%0d)", id_level(id), id_x(id), id_y(id), id_z(id));
  endfunction

  function automatic int voxel_index(int x, int y, int z);
    return x + 8 * y + 64 * z;
  endfunction

  // a value that the specification leaves open is marked loose and learnt
  // from the next write-back of the brick
  class tpf_brick;
    bit [15:0] voxel [512];
    bit        loose [512];

    function tpf_brick copy();
      tpf_brick duplicate;
      duplicate = new();
      duplicate.voxel = voxel;
      duplicate.loose = loose;
      return duplicate;
    endfunction

    function bit [63:0] half_row(int hr);
      bit [63:0] value;
      for (int i = 0; i < 4; i++)
        value[16*i +: 16] = voxel[4*hr + i];
      return value;
    endfunction

    function void set_half_row(int hr, bit [63:0] value);
      for (int i = 0; i < 4; i++) begin
        voxel[4*hr + i] = value[16*i +: 16];
        loose[4*hr + i] = 1'b0;
      end
    endfunction

    function int loose_count();
      int count;
      count = 0;
      foreach (loose[i])
        count += loose[i];
      return count;
    endfunction

    function void fuse_half_row(int hr, bit [63:0] update);
      for (int i = 0; i < 4; i++) begin
        int sample;
        int weight;
        sample = $signed(update[16 + 10*i +: 10]);
        weight = int'(update[56 + 2*i +: 2]);
        voxel[4*hr + i] = fuse_voxel(voxel[4*hr + i], sample, weight);
      end
    endfunction
  endclass

  function automatic tpf_brick upsample_child(tpf_brick parent, int c);
    tpf_brick child;
    child = new();
    for (int z = 0; z < 8; z++)
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++) begin
          int source;
          source = voxel_index(4 * c[0] + x / 2, 4 * c[1] + y / 2, 4 * c[2] + z / 2);
          child.voxel[voxel_index(x, y, z)] = parent.voxel[source];
          child.loose[voxel_index(x, y, z)] = parent.loose[source];
        end
    return child;
  endfunction

  function automatic tpf_brick downsample(tpf_brick children [8]);
    tpf_brick parent;
    parent = new();
    for (int z = 0; z < 8; z++)
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++) begin
          tpf_brick child;
          int tsdf_sum;
          int weight_sum;
          int tsdf;
          int weight;
          bit loose;
          child = children[(x / 4) + 2 * (y / 4) + 4 * (z / 4)];
          tsdf_sum = 0;
          weight_sum = 0;
          loose = 1'b0;
          for (int d = 0; d < 8; d++) begin
            int source;
            source = voxel_index(2 * (x % 4) + d[0], 2 * (y % 4) + d[1], 2 * (z % 4) + d[2]);
            tsdf_sum += $signed(child.voxel[source][9:0]);
            weight_sum += int'(child.voxel[source][15:10]);
            loose |= child.loose[source];
          end
          tsdf = (tsdf_sum + 4) >>> 3;
          weight = (weight_sum + 4) >> 3;
          parent.voxel[voxel_index(x, y, z)] = make_voxel(tsdf, weight);
          parent.loose[voxel_index(x, y, z)] = loose;
        end
    return parent;
  endfunction

  class tpf_ref_model;
    // fabric: level record and stored bricks
    bit        held [brick_id_t];
    tpf_brick  stored [brick_id_t];
    tpf_brick  expected_stored [brick_id_t];

    // fuser: resident bricks and what the handles name
    tpf_brick  resident [brick_id_t];
    int        slot_of [brick_id_t];
    bit        slot_used [64] = '{default: '0};
    brick_id_t slot_holder [64] = '{default: '0};
    bit        gen_known [64] = '{default: '0};
    bit [2:0]  slot_gen [64] = '{default: '0};
    bit        strict_generation = '0;
    bit        resampled = '0;

    // late updates to the source of an upsample in progress, in order, fused or dropped by
    // whether they reach the slice before the source is retired, which the counters tell
    bit [63:0] open_updates [$];
    bit        open_refined = '0;
    brick_id_t open_parent_id = '0;
    tpf_brick  open_parent;

    // request in progress
    bit        request_active = '0;
    bit [35:0] request_key = '0;
    int        request_distance = '0;
    int        request_level = '0;
    int        request_thresh [2] = '{default: '0};
    int        request_hyst = '0;
    int        request_state = '0;
    brick_id_t request_target = '0;
    brick_id_t request_grant = '0;
    bit        request_bit11 = '0;

    localparam int EXPECT_GRANT        = 0;
    localparam int EXPECT_FILL         = 1;
    localparam int EXPECT_REFINE       = 2;
    localparam int EXPECT_COARSE_FILL  = 3;
    localparam int EXPECT_DOWNSAMPLE   = 4;

    string     errors [$];
    int        seams_applied = '0;
    int        seam_voxels = '0;
    int        loose_made = '0;

    function void error(string text);
      errors.push_back(text);
    endfunction

    // level record

    function void drop_record(brick_id_t id);
      held.delete(id);
      stored.delete(id);
      expected_stored.delete(id);
    endfunction

    function void drop_descendants(brick_id_t id);
      if (id_level(id) == 0)
        return;
      for (int c = 0; c < 8; c++) begin
        drop_record(id_child(id, c));
        drop_descendants(id_child(id, c));
      end
    endfunction

    function void hold(brick_id_t id);
      brick_id_t ancestor;
      ancestor = id;
      for (int level = id_level(id) + 1; level <= 2; level++) begin
        ancestor = id_parent(ancestor);
        drop_record(ancestor);
      end
      drop_descendants(id);
      held[id] = 1'b1;
    endfunction

    function int finest_descendant(brick_id_t id);
      int finest;
      finest = -1;
      if (id_level(id) == 0)
        return finest;
      for (int c = 0; c < 8; c++) begin
        brick_id_t child;
        int below;
        child = id_child(id, c);
        if (held.exists(child) && (finest < 0 || id_level(child) < finest))
          finest = id_level(child);
        below = finest_descendant(child);
        if (below >= 0 && (finest < 0 || below < finest))
          finest = below;
      end
      return finest;
    endfunction

    function void record_answer(brick_id_t id, output int status, output int named);
      brick_id_t ancestor;
      int finest;
      named = 0;
      if (held.exists(id)) begin
        status = stored.exists(id) ? STATUS_PRESENT : STATUS_EMPTY;
        return;
      end
      ancestor = id;
      for (int level = id_level(id) + 1; level <= 2; level++) begin
        ancestor = id_parent(ancestor);
        if (held.exists(ancestor)) begin
          status = STATUS_COARSER;
          named = level;
          return;
        end
      end
      finest = finest_descendant(id);
      if (finest >= 0) begin
        status = STATUS_REFINED;
        named = finest;
        return;
      end
      status = STATUS_EMPTY;
    endfunction

    function void preload(brick_id_t id, tpf_brick data);
      hold(id);
      stored[id] = data.copy();
      expected_stored[id] = data.copy();
    endfunction

    // the fabric's answer to a FILL; the brick becomes resident at once
    function tpf_brick fabric_fill(brick_id_t id, output int status, output int named);
      tpf_brick data;
      record_answer(id, status, named);
      data = null;
      if (status == STATUS_EMPTY) begin
        hold(id);
        data = new();
      end else if (status == STATUS_PRESENT) begin
        data = stored[id];
      end

      if (data != null) begin
        if (resident.exists(id))
          error($sformatf("FILL of %s, which is already resident", id_name(id)));
        if (status == STATUS_PRESENT)
          resident[id] = expected_stored[id].copy();
        else
          resident[id] = data.copy();
      end
      return data;
    endfunction

    // slots and handles

    // a retired slot moves to its next generation before it is read, so late updates are dropped
    function void release_brick(brick_id_t id);
      if (slot_of.exists(id)) begin
        slot_used[slot_of[id]] = 1'b0;
        slot_gen[slot_of[id]]++;
        slot_of.delete(id);
      end
      resident.delete(id);
    endfunction

    function void grant(brick_id_t id, bit [8:0] handle);
      int slot;
      bit [2:0] generation;
      slot = int'(handle[8:3]);
      generation = handle[2:0];
      if (!resident.exists(id)) begin
        error($sformatf("granted %s, which is not resident", id_name(id)));
        return;
      end
      if (slot_of.exists(id) && slot_of[id] != slot)
        error($sformatf("%s moved from slot %0d to slot %0d while resident", id_name(id), slot_of[id], slot));
      if (slot_used[slot] && slot_holder[slot] != id)
        error($sformatf("%s granted slot %0d, which still holds %s", id_name(id), slot, id_name(slot_holder[slot])));

      // without a resample every brick since the reset was granted, so a slot's first grant is its first use
      if (!gen_known[slot] && !resampled && generation != 3'd0)
        error($sformatf("first grant of slot %0d since the core reset carries generation %0d", slot, generation));

      if (slot_used[slot] && slot_holder[slot] == id) begin
        if (gen_known[slot] && slot_gen[slot] != generation)
          error($sformatf("generation of slot %0d changed from %0d to %0d while %s stayed resident",
                          slot, slot_gen[slot], generation, id_name(id)));
      end else if (strict_generation && gen_known[slot] && generation != slot_gen[slot]) begin
        error($sformatf("slot %0d reused with generation %0d, expected %0d", slot, generation, slot_gen[slot]));
      end

      slot_of[id] = slot;
      slot_used[slot] = 1'b1;
      slot_holder[slot] = id;
      gen_known[slot] = 1'b1;
      slot_gen[slot] = generation;
    endfunction

    function int update(bit [63:0] word, output brick_id_t target, input bit may_open = 1'b0);
      int slot;
      slot = int'(word[8:3]);
      target = '0;
      // with no brick resident since a core reset, no slot is live
      if (!gen_known[slot])
        return (resident.size() == 0) ? UPDATE_DROPPED : UPDATE_UNKNOWN;
      if (word[2:0] != slot_gen[slot] || !slot_used[slot])
        return UPDATE_DROPPED;
      target = slot_holder[slot];
      if (may_open && request_active && request_state == EXPECT_REFINE && target == request_target) begin
        open_updates.push_back(word);
        return UPDATE_OPEN;
      end
      resident[target].fuse_half_row(int'(word[15:9]), word);
      return UPDATE_FUSED;
    endfunction

    // level changes

    function bit neighbour_across(brick_id_t id, int face, output brick_id_t coarse);
      int axis;
      int coordinate;
      int limit;
      int key [3];
      axis = face / 2;
      coordinate = id_axis(id, axis);
      limit = 4095 >> id_level(id);
      if (face % 2 == 0 && coordinate == 0)
        return 1'b0;
      if (face % 2 == 1 && coordinate == limit)
        return 1'b0;
      for (int a = 0; a < 3; a++)
        key[a] = id_axis(id, a);
      key[axis] += (face % 2 == 1) ? 1 : -1;
      coarse = make_id(key[0] >> 1, key[1] >> 1, key[2] >> 1, id_level(id) + 1);
      if (coarse == id_parent(id))
        return 1'b0;
      return resident.exists(coarse);
    endfunction

    function void restitch(brick_id_t id);
      tpf_brick  created;
      brick_id_t coarse [6];
      bit        active [6];
      int        merges [512];
      if (id_level(id) >= 2)
        return;
      created = resident[id];
      foreach (merges[i])
        merges[i] = 0;

      for (int face = 0; face < 6; face++) begin
        active[face] = neighbour_across(id, face, coarse[face]);
        if (active[face])
          for (int u = 0; u < 8; u++)
            for (int v = 0; v < 8; v++)
              merges[face_voxel(face, u, v)]++;
      end

      for (int face = 0; face < 6; face++) begin
        tpf_brick neighbour;
        if (!active[face])
          continue;
        seams_applied++;
        neighbour = resident[coarse[face]];
        for (int u = 0; u < 8; u++)
          for (int v = 0; v < 8; v++) begin
            int here;
            int there;
            here = face_voxel(face, u, v);
            there = coarse_voxel(id, face, u, v);
            seam_voxels++;
            // faces are merged in an order that is left open, so a voxel on two faces has no single value
            if (merges[here] > 1 || neighbour.loose[there]) begin
              if (!created.loose[here])
                loose_made++;
              created.loose[here] = 1'b1;
            end else begin
              created.voxel[here] = fuse_voxel(created.voxel[here], $signed(neighbour.voxel[there][9:0]),
                                               int'(neighbour.voxel[there][15:10]));
            end
          end
      end
    endfunction

    // voxel (u, v) of a face layer, u and v along the other two axes in x, y, z order
    function int face_voxel(int face, int u, int v);
      int layer;
      layer = (face % 2 == 1) ? 7 : 0;
      case (face / 2)
        0: return voxel_index(layer, u, v);
        1: return voxel_index(u, layer, v);
        default: return voxel_index(u, v, layer);
      endcase
    endfunction

    function int coarse_voxel(brick_id_t id, int face, int u, int v);
      int layer;
      int axis;
      int position [3];
      int along [2];
      int k;
      axis = face / 2;
      layer = (face % 2 == 1) ? 0 : 7;
      along[0] = u;
      along[1] = v;
      k = 0;
      for (int a = 0; a < 3; a++) begin
        if (a == axis) begin
          position[a] = layer;
        end else begin
          position[a] = 4 * (id_axis(id, a) & 1) + along[k] / 2;
          k++;
        end
      end
      return voxel_index(position[0], position[1], position[2]);
    endfunction

    function void refine(brick_id_t id);
      tpf_brick parent;
      if (!resident.exists(id)) begin
        error($sformatf("REFINE of %s, which is not resident", id_name(id)));
        return;
      end
      parent = resident[id];
      resampled = 1'b1;
      if (open_updates.size() > 0) begin
        open_refined = 1'b1;
        open_parent_id = id;
        open_parent = parent.copy();
      end
      release_brick(id);
      drop_record(id);
      for (int c = 0; c < 8; c++) begin
        resident[id_child(id, c)] = upsample_child(parent, c);
        hold(id_child(id, c));
      end
      for (int c = 0; c < 8; c++)
        restitch(id_child(id, c));
    endfunction

    // the first fused updates in order were fused into the source, the others dropped
    function void resolve_open(int fused);
      if (open_refined) begin
        int seams;
        int voxels;
        int loose;
        seams = seams_applied;
        voxels = seam_voxels;
        loose = loose_made;
        for (int n = 0; n < fused; n++)
          open_parent.fuse_half_row(int'(open_updates[n][15:9]), open_updates[n]);
        for (int c = 0; c < 8; c++)
          resident[id_child(open_parent_id, c)] = upsample_child(open_parent, c);
        for (int c = 0; c < 8; c++)
          restitch(id_child(open_parent_id, c));
        seams_applied = seams;
        seam_voxels = voxels;
        loose_made = loose;
      end else begin
        for (int n = 0; n < fused; n++) begin
          brick_id_t target;
          target = slot_holder[int'(open_updates[n][8:3])];
          resident[target].fuse_half_row(int'(open_updates[n][15:9]), open_updates[n]);
        end
      end
      open_updates.delete();
      open_refined = 1'b0;
    endfunction

    function void coarsen(brick_id_t id);
      tpf_brick children [8];
      for (int c = 0; c < 8; c++) begin
        if (!resident.exists(id_child(id, c))) begin
          error($sformatf("COARSEN of %s while child %s is not resident", id_name(id), id_name(id_child(id, c))));
          return;
        end
        children[c] = resident[id_child(id, c)];
      end
      resampled = 1'b1;
      for (int c = 0; c < 8; c++)
        release_brick(id_child(id, c));
      resident[id] = downsample(children);
      hold(id);
      restitch(id);
    endfunction

    function int compare(string what, tpf_brick expected, tpf_brick actual);
      int differences;
      differences = 0;
      for (int v = 0; v < 512; v++) begin
        if (expected.loose[v] || expected.voxel[v] == actual.voxel[v])
          continue;
        if (differences < 4)
          error($sformatf("%s voxel (%0d,%0d,%0d): got tsdf %0d weight %0d, expected tsdf %0d weight %0d",
                          what, v % 8, (v / 8) % 8, v / 64,
                          $signed(actual.voxel[v][9:0]), actual.voxel[v][15:10],
                          $signed(expected.voxel[v][9:0]), expected.voxel[v][15:10]));
        differences++;
      end
      if (differences > 4)
        error($sformatf("%s: %0d voxels differ in all", what, differences));
      return differences;
    endfunction

    function void evict(brick_id_t id, tpf_brick data, bit flush);
      tpf_brick expected;
      if (!resident.exists(id)) begin
        error($sformatf("EVICT of %s, which is not resident", id_name(id)));
        expected = data.copy();
      end else begin
        expected = resident[id];
        void'(compare($sformatf("EVICT of %s", id_name(id)), expected, data));
        for (int v = 0; v < 512; v++)
          if (expected.loose[v]) begin
            expected.voxel[v] = data.voxel[v];
            expected.loose[v] = 1'b0;
          end
      end
      hold(id);
      stored[id] = data.copy();
      expected_stored[id] = expected.copy();
      if (!flush)
        release_brick(id);
    endfunction

    function void core_reset();
      resident.delete();
      slot_of.delete();
      foreach (slot_used[i]) begin
        slot_used[i] = 1'b0;
        gen_known[i] = 1'b0;
      end
      request_active = 1'b0;
      resampled = 1'b0;
      open_updates.delete();
      open_refined = 1'b0;
    endfunction

    // level selection, followed step by step against what the fuser sends

    function int asked_level(int distance, int thresh0, int thresh1);
      if (distance < thresh0)
        return 0;
      if (distance < thresh1)
        return 1;
      return 2;
    endfunction

    function void request_begin(bit [35:0] key, int distance, int thresh0, int thresh1, int hyst);
      request_active = 1'b1;
      request_key = key;
      request_distance = distance;
      request_thresh[0] = thresh0;
      request_thresh[1] = thresh1;
      request_hyst = hyst;
      request_level = asked_level(distance, thresh0, thresh1);
      request_decide();
    endfunction

    function void request_decide();
      brick_id_t id;
      id = id_at_level(request_key, request_level);
      request_bit11 = 1'b1;
      if (resident.exists(id)) begin
        request_state = EXPECT_GRANT;
        request_grant = id;
        request_bit11 = 1'b0;
      end else if (request_level <= 1 && resident.exists(id_parent(id))) begin
        request_state = EXPECT_REFINE;
        request_target = id_parent(id);
        request_grant = id;
      end else if (request_level == 0 && resident.exists(id_parent(id_parent(id)))) begin
        request_state = EXPECT_REFINE;
        request_target = id_parent(id_parent(id));
        request_grant = id_parent(id);
      end else begin
        request_state = EXPECT_FILL;
        request_target = id;
      end
    endfunction

    function string expectation();
      case (request_state)
        EXPECT_GRANT:       return $sformatf("a grant of %s", id_name(request_grant));
        EXPECT_FILL:        return $sformatf("FILL %s", id_name(request_target));
        EXPECT_REFINE:      return $sformatf("REFINE %s", id_name(request_target));
        EXPECT_COARSE_FILL: return $sformatf("FILL %s", id_name(request_target));
        default:            return $sformatf("fills of the children of %s or its COARSEN", id_name(request_target));
      endcase
    endfunction

    function bit downsample_allowed(int level);
      return level >= 1 && request_distance >= request_thresh[level - 1] + (request_hyst << (level - 1));
    endfunction

    function void request_fill(brick_id_t id, int status, int named);
      if (!request_active) begin
        error($sformatf("FILL %s with no allocation request in progress", id_name(id)));
        return;
      end
      case (request_state)
        EXPECT_FILL: begin
          if (id != request_target) begin
            error($sformatf("FILL %s where the model expects %s", id_name(id), expectation()));
            return;
          end
          case (status)
            STATUS_PRESENT, STATUS_EMPTY: begin
              request_state = EXPECT_GRANT;
              request_grant = id;
            end
            STATUS_COARSER: begin
              request_state = EXPECT_COARSE_FILL;
              request_target = id_at_level(request_key, named);
              request_grant = id_at_level(request_key, named - 1);
            end
            default: begin
              if (named == request_level - 1 && downsample_allowed(request_level)) begin
                request_state = EXPECT_DOWNSAMPLE;
                request_grant = id;
              end else begin
                request_level--;
                request_decide();
              end
            end
          endcase
        end
        EXPECT_COARSE_FILL: begin
          if (id != request_target || status != STATUS_PRESENT)
            error($sformatf("FILL %s (status %0d) where the model expects %s", id_name(id), status, expectation()));
          else
            request_state = EXPECT_REFINE;
        end
        EXPECT_DOWNSAMPLE: begin
          if (id_level(id) + 1 != id_level(request_target) || id_parent(id) != request_target)
            error($sformatf("FILL %s where the model expects %s", id_name(id), expectation()));
          else if (status != STATUS_PRESENT && status != STATUS_EMPTY)
            error($sformatf("child %s of a downsample answered with status %0d", id_name(id), status));
        end
        default:
          error($sformatf("FILL %s where the model expects %s", id_name(id), expectation()));
      endcase
    endfunction

    function void request_refine(brick_id_t id);
      if (!request_active || request_state != EXPECT_REFINE || id != request_target) begin
        error($sformatf("REFINE %s where the model expects %s", id_name(id),
                        request_active ? expectation() : "no header"));
        return;
      end
      request_state = EXPECT_GRANT;
    endfunction

    function void request_coarsen(brick_id_t id);
      if (!request_active || request_state != EXPECT_DOWNSAMPLE || id != request_target) begin
        error($sformatf("COARSEN %s where the model expects %s", id_name(id),
                        request_active ? expectation() : "no header"));
        return;
      end
      request_state = EXPECT_GRANT;
    endfunction

    // bricks that the request in progress resamples or grants and so must not be evicted
    function bit request_holds(brick_id_t id);
      if (!request_active)
        return 1'b0;
      if ((request_state == EXPECT_REFINE || request_state == EXPECT_COARSE_FILL) && id == request_target)
        return 1'b1;
      if (request_state == EXPECT_DOWNSAMPLE && id_level(id) + 1 == id_level(request_target)
          && id_parent(id) == request_target)
        return 1'b1;
      if (request_state == EXPECT_GRANT && id == request_grant)
        return 1'b1;
      return 1'b0;
    endfunction

    function void request_response(bit [15:0] response);
      int status;
      status = int'(response[15:14]);
      if (!request_active) begin
        error($sformatf("response 0x%04x with no allocation request in progress", response));
        return;
      end
      request_active = 1'b0;
      if (response[13:12] != 2'd0)
        error($sformatf("response 0x%04x has bits 13:12 set", response));
      if (status == 1) begin
        if (response[13:0] != '0)
          error($sformatf("retry response 0x%04x has other bits set", response));
        return;
      end
      if (status != 0) begin
        error($sformatf("response 0x%04x has status %0d", response, status));
        return;
      end
      if (request_state != EXPECT_GRANT) begin
        error($sformatf("grant 0x%04x where the model expects %s", response, expectation()));
        return;
      end
      if (int'(response[10:9]) != id_level(request_grant))
        error($sformatf("grant of level %0d, expected %s", response[10:9], id_name(request_grant)));
      if (response[11] != request_bit11)
        error($sformatf("grant of %s with bit 11 = %0d, expected %0d", id_name(request_grant), response[11],
                        request_bit11));
      grant(request_grant, response[8:0]);
    endfunction

  endclass

endpackage

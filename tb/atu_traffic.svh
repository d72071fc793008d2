// Warp instructions cut into beats the way the LSU contract allows
class atu_traffic;

  typedef enum int {
    PACK_NATURAL,   // lanes 8j to 8j+7 in beat j, slot = lane mod 8
    PACK_DENSE,     // as many whole quads as fit in eight slots
    PACK_QUAD,      // one quad per beat
    PACK_RANDOM     // random cuts at quad boundaries, scattered slots
  } packing_t;

  // A beat with core_reset set pulls rst_n low for that many edges from the
  // edge at which it is first presented. A mark names the beat for timing.
  typedef struct {
    beat_t beat;
    int    gap;
    bit    timed;
    int    core_reset;
    int    mark;
  } queued_beat_t;

  atu_random    rng;
  logic [5:0]   age;
  int unsigned  instruction_count;
  queued_beat_t queue [$];

  local slot_t  lanes [32];
  local bit     active [32];
  local bit     mismatch;
  local logic [5:0] mismatch_flip;

  function new(atu_random rng);
    this.rng = rng;
    age = '0;
    instruction_count = 0;
    clear();
  endfunction

  function void clear();
    for (int lane = 0; lane < 32; lane++) begin
      lanes[lane] = '0;
      active[lane] = 1'b0;
    end
    mismatch = 1'b0;
    mismatch_flip = '0;
  endfunction

  function void lane(int number, logic [2:0] op, int word, logic [31:0] data);
    active[number] = 1'b1;
    lanes[number] = '0;
    lanes[number].valid = 1'b1;
    lanes[number].op = op;
    lanes[number].lane = 5'(number);
    lanes[number].addr = addr_of(word) | 16'(rng.below(4));
    lanes[number].data = data;
  endfunction

  // The next instruction carries a second age in one slot of its first beat,
  // 17 above its own, or with the bits of flip inverted
  function void break_age(logic [5:0] flip = '0);
    mismatch = 1'b1;
    mismatch_flip = flip;
  endfunction

  function int active_lanes();
    int count;
    count = 0;
    for (int number = 0; number < 32; number++)
      count += int'(active[number]);
    return count;
  endfunction

  // Cut the instruction into beats and queue them. The first beat waits
  // first_gap idle cycles, and the others a random gap of up to max_gap.
  function void issue(packing_t packing, int first_gap = 0, int max_gap = 0, bit timed = 1'b0);
    int quad_lanes [8];
    int first_quad;
    bit first_beat;

    for (int quad = 0; quad < 8; quad++) begin
      quad_lanes[quad] = 0;
      for (int leaf = 0; leaf < 4; leaf++)
        quad_lanes[quad] += int'(active[4 * quad + leaf]);
    end

    first_beat = 1'b1;
    first_quad = 0;
    while (first_quad < 8) begin
      int last_quad;
      int count;
      int index;
      queued_beat_t entry;
      int slots [$];

      if (quad_lanes[first_quad] == 0) begin
        first_quad++;
        continue;
      end

      // Quads of this beat
      last_quad = first_quad;
      count = quad_lanes[first_quad];
      case (packing)
        PACK_NATURAL: begin
          if (first_quad % 2 == 0 && quad_lanes[first_quad + 1] != 0) begin
            last_quad = first_quad + 1;
            count += quad_lanes[last_quad];
          end
        end
        PACK_DENSE, PACK_RANDOM: begin
          while (last_quad < 7 && count + quad_lanes[last_quad + 1] <= SLOTS) begin
            if (packing == PACK_RANDOM && quad_lanes[last_quad + 1] != 0 && rng.chance(30))
              break;
            last_quad++;
            count += quad_lanes[last_quad];
          end
        end
        default: ;
      endcase

      // Slots of this beat, ascending with the lane
      slots = {};
      if (packing == PACK_NATURAL) begin
        for (int number = 4 * first_quad; number < 4 * last_quad + 4; number++)
          if (active[number])
            slots.push_back(number % SLOTS);
      end else if (packing == PACK_RANDOM) begin
        int free;
        free = SLOTS - count;
        for (int slot = 0; slot < SLOTS && slots.size() < count; slot++) begin
          if (free > 0 && rng.chance(40)) begin
            free--;
            continue;
          end
          slots.push_back(slot);
        end
      end else begin
        for (int slot = 0; slot < count; slot++)
          slots.push_back(slot);
      end

      entry.beat = '0;
      index = 0;
      for (int number = 4 * first_quad; number < 4 * last_quad + 4; number++) begin
        if (!active[number])
          continue;
        entry.beat[slots[index]] = lanes[number];
        entry.beat[slots[index]].age = age;
        index++;
      end
      if (mismatch && first_beat)
        entry.beat[slots[slots.size() - 1]].age = (mismatch_flip != '0) ? age ^ mismatch_flip
                                                                         : age + 6'd17;

      entry.gap = first_beat ? first_gap : rng.range(0, max_gap);
      entry.timed = timed;
      entry.core_reset = 0;
      entry.mark = -1;
      queue.push_back(entry);

      first_beat = 1'b0;
      first_quad = last_quad + 1;
    end

    age++;
    instruction_count++;
    clear();
  endfunction

endclass

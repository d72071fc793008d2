// Memory image and expected returns, kept in execution order
class atu_scoreboard;

  typedef struct {
    logic [31:0] data [SLOTS];
    int          words [SLOTS];
    logic [7:0]  loads;
    logic [7:0]  known;
    int          accept_edge;
    bit          timed;
  } expected_return_t;

  bit               signed_zero;
  logic [31:0]      image [WORDS];
  bit               known [WORDS];
  expected_return_t returns [$];

  // Values each word went through since the last checkpoint, oldest first.
  // After a core reset a word may hold any of them.
  logic [31:0]      history [int][$];
  bit               history_known [int];
  bit               unresolved [int];

  int unsigned      load_count;
  int unsigned      store_count;
  int unsigned      add_count;
  int unsigned      beat_count;

  function new(bit signed_zero);
    this.signed_zero = signed_zero;
    for (int word = 0; word < WORDS; word++) begin
      image[word] = '0;
      known[word] = 1'b0;
    end
    clear_counts();
    beat_count = 0;
  endfunction

  function void clear_counts();
    load_count = 0;
    store_count = 0;
    add_count = 0;
  endfunction

  function void checkpoint();
    history.delete();
    history_known.delete();
    unresolved.delete();
  endfunction

  // Words that requests in flight may have left in any of their states
  function void after_core_reset();
    foreach (history[word]) begin
      unresolved[word] = 1'b1;
      known[word] = 1'b0;
    end
  endfunction

  local function void write(int word, logic [31:0] value, bit value_known);
    if (!history.exists(word)) begin
      history[word] = {image[word]};
      history_known[word] = known[word];
    end
    history[word].push_back(value);
    image[word] = value;
    known[word] = value_known;
    unresolved.delete(word);
  endfunction

  // Run one accepted beat, and queue its return if it has loads
  function void accept(beat_t beat, int accept_edge, bit timed);
    expected_return_t expected;
    bit has_load;

    has_load = 1'b0;
    expected.loads = '0;
    expected.known = '0;
    expected.accept_edge = accept_edge;
    expected.timed = timed;
    for (int slot = 0; slot < SLOTS; slot++) begin
      expected.data[slot] = '0;
      expected.words[slot] = -1;
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      int word;
      if (!beat[slot].valid)
        continue;
      word = int'(word_of(beat[slot].addr));

      case (beat[slot].op)
        OP_LOAD: begin
          load_count++;
          has_load = 1'b1;
          expected.loads[slot] = 1'b1;
          expected.known[slot] = known[word];
          expected.data[slot] = image[word];
          expected.words[slot] = word;
        end

        OP_STORE: begin
          store_count++;
          write(word, beat[slot].data, 1'b1);
        end

        OP_ADD: begin
          bit last;
          logic [31:0] leaf [4];
          logic [3:0] present;

          add_count++;

          // The group lands at the slot of its highest leaf
          last = 1'b1;
          present = '0;
          for (int other = 0; other < 4; other++)
            leaf[other] = '0;
          for (int other = 0; other < SLOTS; other++) begin
            if (beat[other].valid && beat[other].op == OP_ADD
                && beat[other].lane[4:2] == beat[slot].lane[4:2]
                && word_of(beat[other].addr) == word_of(beat[slot].addr)) begin
              if (other > slot)
                last = 1'b0;
              present[beat[other].lane[1:0]] = 1'b1;
              leaf[beat[other].lane[1:0]] = beat[other].data;
            end
          end
          if (last)
            write(word, fp32_add(image[word], quad_sum(leaf, present, signed_zero)), known[word]);
        end

        default: ;
      endcase
    end

    beat_count++;
    if (has_load)
      returns.push_back(expected);
  endfunction

  // Whether a word may hold this value after a core reset
  function bit allowed_after_reset(int word, logic [31:0] value);
    if (!history.exists(word))
      return !known[word] || image[word] == value;
    if (!history_known[word])
      return 1'b1;
    for (int index = 0; index < history[word].size(); index++)
      if (history[word][index] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  // First load of a word after a core reset: check it and take its value
  function bit resolve(int word, logic [31:0] value);
    bit allowed;
    if (!unresolved.exists(word))
      return 1'b1;
    allowed = allowed_after_reset(word, value);
    image[word] = value;
    known[word] = 1'b1;
    unresolved.delete(word);
    return allowed;
  endfunction

endclass

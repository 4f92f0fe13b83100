// ============================================================================
// tsort_model_pkg.sv : transaction-level reference model and scoreboard
// ============================================================================
package tsort_model_pkg;

  import tsort_pkg::*;

  // ==========================================================================
  // Sizes and entries
  // ==========================================================================
  localparam int BIN_WRITE_DEPTH = 5;
  localparam int SLOT_LIMIT      = SLOT_ENTRIES - BIN_WRITE_DEPTH;
  localparam int TAG_SPAN        = 1 << (KEY_BITS - 1);
  localparam int ENQUEUE_TO_POP  = 4;

  typedef struct {
    logic [KEY_BITS-1:0]   tag;
    logic [QUEUE_BITS-1:0] queue;
    longint                order;
    longint                edge_number;
  } entry_t;

  typedef enum int {
    PLACED_ARRAY,
    PLACED_DIVERTED,
    PLACED_SLOT
  } placement_t;

  // Signed difference a - b of two tags, modulo 2^20
  function automatic int tag_difference(logic [KEY_BITS-1:0] a, logic [KEY_BITS-1:0] b);
    logic [KEY_BITS-1:0] difference;
    difference = a - b;
    if (difference[KEY_BITS-1])
      return int'(difference) - (1 << KEY_BITS);
    return int'(difference);
  endfunction

  // Dequeue order: smaller tag first, equal tags in enqueue order
  function automatic bit leaves_before(entry_t a, entry_t b);
    int difference;
    difference = tag_difference(a.tag, b.tag);
    return difference < 0 || (difference == 0 && a.order < b.order);
  endfunction

  function automatic string entry_text(entry_t e);
    return $sformatf("tag 0x%05h queue 0x%03h (enqueue #%0d at edge %0d)", e.tag, e.queue, e.order, e.edge_number);
  endfunction

  // ==========================================================================
  // Group model: array, slot 0, slots 1 to 7, output stage
  // ==========================================================================
  class tsort_group_model;

    logic [KEY_BITS-1:0] virtual_time;
    int                  shift;
    int                  shift_register;
    entry_t              array[$];
    entry_t              pushed[$];
    entry_t              diverted[$];
    entry_t              slots[SLOTS][$];
    bit                  threshold_valid;
    int                  threshold;
    entry_t              output_stage[$];
    longint              next_order;
    longint              last_enqueue_edge;

    // Statistics
    longint              refills;
    longint              rotations;
    longint              jumps;
    longint              rebins;
    longint              rebases;
    longint              push_outs;
    longint              diversions;
    longint              binned;
    longint              insertions;
    longint              moved;

    function new(int bin_shift = BIN_SHIFT_RESET);
      shift_register = bin_shift;
      reset();
    endfunction

    function void reset();
      virtual_time = '0;
      shift = shift_register;
      array.delete();
      pushed.delete();
      diverted.delete();
      foreach (slots[k])
        slots[k].delete();
      output_stage.delete();
      threshold_valid = 1'b0;
      threshold = 0;
      next_order = 0;
      last_enqueue_edge = -1000;
      refills = 0;
      rotations = 0;
      jumps = 0;
      rebins = 0;
      rebases = 0;
      push_outs = 0;
      diversions = 0;
      binned = 0;
      insertions = 0;
      moved = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------
    function int width();
      return 1 << shift;
    endfunction

    function int key_of(entry_t e);
      return tag_difference(e.tag, virtual_time);
    endfunction

    function int slot_of(int key);
      return (key >> shift) > SLOTS - 1 ? SLOTS - 1 : key >> shift;
    endfunction

    function int slot_count(int k);
      if (k == 0)
        return pushed.size() + diverted.size();
      return slots[k].size();
    endfunction

    function logic [SLOTS-1:0] slots_in_use();
      logic [SLOTS-1:0] in_use;
      for (int k = 0; k < SLOTS; k++)
        in_use[k] = slot_count(k) != 0;
      return in_use;
    endfunction

    function bit window_empty();
      return array.size() == 0 && slots_in_use() == '0;
    endfunction

    function int held();
      int total;
      total = array.size() + output_stage.size();
      for (int k = 0; k < SLOTS; k++)
        total += slot_count(k);
      return total;
    endfunction

    // Backpressure from slot counts, the entries in flight left out
    function bit slot_full();
      for (int k = 0; k < SLOTS; k++)
        if (slot_count(k) >= SLOT_LIMIT)
          return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Array insertion, stable for equal keys
    // ------------------------------------------------------------------------
    // Returns the entries ahead of the new one. With a pop in the same cycle
    // these are the entries that shift toward the head.
    function int insert(entry_t e);
      int key;
      int position;
      key = key_of(e);
      position = array.size();
      while (position > 0 && key_of(array[position-1]) > key)
        position--;
      array.insert(position, e);
      return position;
    endfunction

    function void push_out();
      entry_t largest;
      largest = array.pop_back();
      pushed.push_back(largest);
      threshold = key_of(largest);
      threshold_valid = 1'b1;
      push_outs++;
    endfunction

    // ------------------------------------------------------------------------
    // Enqueue
    // ------------------------------------------------------------------------
    // Entries pop here as soon as they are placed. In the design an entry is
    // in flight, then in the array, for a few edges after its enqueue, so a
    // re-base also needs the previous enqueue to be D edges old.
    function placement_t enqueue(entry_t e, output int slot);
      int key;
      settle();
      if (window_empty() && e.edge_number > last_enqueue_edge + BIN_WRITE_DEPTH) begin
        shift = shift_register;
        virtual_time = e.tag & ~((KEY_BITS)'(width() - 1));
        rebases++;
      end
      e.order = next_order++;
      last_enqueue_edge = e.edge_number;
      key = key_of(e);
      slot = 0;

      if (key < width()) begin
        if (threshold_valid && key >= threshold) begin
          diverted.push_back(e);
          diversions++;
          pop_heads();
          return PLACED_DIVERTED;
        end
        moved += insert(e);
        insertions++;
        if (array.size() > ENTRIES)
          push_out();
        pop_heads();
        return PLACED_ARRAY;
      end

      slot = slot_of(key);
      slots[slot].push_back(e);
      binned++;
      pop_heads();
      return PLACED_SLOT;
    endfunction

    // ------------------------------------------------------------------------
    // Refill, rotation, slot-7 jump and re-bin
    // ------------------------------------------------------------------------
    function void refill_slot0();
      entry_t part[$];
      threshold_valid = 1'b0;
      refills++;
      for (int i = pushed.size() - 1; i >= 0; i--)
        part.push_back(pushed[i]);
      foreach (diverted[i])
        part.push_back(diverted[i]);
      pushed.delete();
      diverted.delete();
      foreach (part[i])
        void'(insert(part[i]));
    endfunction

    function void rotate(int k);
      entry_t read_slot[$];
      entry_t far_slot[$];
      refills++;
      rotations++;
      virtual_time = virtual_time + (KEY_BITS)'(k << shift);
      read_slot = slots[k];
      far_slot = slots[SLOTS-1];
      for (int j = 1; j < SLOTS; j++) begin
        if (j + k < SLOTS - 1)
          slots[j] = slots[j+k];
        else
          slots[j].delete();
      end
      foreach (read_slot[i])
        void'(insert(read_slot[i]));
      if (far_slot.size() != 0) begin
        rebins++;
        foreach (far_slot[i])
          slots[slot_of(key_of(far_slot[i]))].push_back(far_slot[i]);
      end
    endfunction

    function void jump();
      entry_t read_slot[$];
      int smallest;
      refills++;
      jumps++;
      read_slot = slots[SLOTS-1];
      slots[SLOTS-1].delete();
      smallest = key_of(read_slot[0]);
      foreach (read_slot[i])
        if (key_of(read_slot[i]) < smallest)
          smallest = key_of(read_slot[i]);
      virtual_time = (virtual_time + (KEY_BITS)'(smallest)) & ~((KEY_BITS)'(width() - 1));
      foreach (read_slot[i]) begin
        if (key_of(read_slot[i]) < width())
          void'(insert(read_slot[i]));
        else
          slots[slot_of(key_of(read_slot[i]))].push_back(read_slot[i]);
      end
    endfunction

    function void settle();
      int first;
      forever begin
        if (slot_count(0) != 0 && array.size() + slot_count(0) <= ENTRIES) begin
          refill_slot0();
          continue;
        end
        if (array.size() != 0 || slot_count(0) != 0)
          break;
        first = 0;
        for (int k = SLOTS - 1; k >= 1; k--)
          if (slots[k].size() != 0)
            first = k;
        if (first == 0)
          break;
        if (first < SLOTS - 1)
          rotate(first);
        else
          jump();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Pops and dequeues
    // ------------------------------------------------------------------------
    function void pop_heads();
      settle();
      while (output_stage.size() < CREDITS && array.size() != 0) begin
        output_stage.push_back(array.pop_front());
        settle();
      end
    endfunction

    function bit dequeue(output entry_t e);
      pop_heads();
      if (output_stage.size() == 0)
        return 1'b0;
      e = output_stage.pop_front();
      pop_heads();
      return 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // Scoreboard: loss, duplication and order at the dequeue port
  // ==========================================================================
  // The tile commits an entry when it pops it, which can be up to CREDITS
  // dequeues ahead of the port. An entry e, the j-th dequeue, was popped no
  // earlier than ENQUEUE_TO_POP edges after its own enqueue and after dequeue
  // j - CREDITS returned its credit. Every entry enqueued early enough to be
  // visible at that point and ordered before e must already have left.
  class tsort_scoreboard;

    int                  group;
    int                  shift;
    entry_t              held[$];
    longint              recent_dequeues[$];
    longint              next_order;
    longint              enqueued;
    longint              dequeued;
    logic [KEY_BITS-1:0] last_tag;
    bit                  have_last_tag;
    bit                  order_free;
    longint              free_order_entries;

    function new(int group_number, int bin_shift = BIN_SHIFT_RESET);
      group = group_number;
      shift = bin_shift;
      enqueued = 0;
      dequeued = 0;
      free_order_entries = 0;
      clear();
    endfunction

    // A core reset drops every entry and returns every credit
    function void clear();
      held.delete();
      recent_dequeues.delete();
      next_order = 0;
      have_last_tag = 1'b0;
      order_free = 1'b0;
    endfunction

    // The new tag, every held tag and the last dequeued tag must fit in one
    // window of 2^19 - W. Offsets are taken from a point inside that window.
    // A group that holds nothing re-bases on its next tag, so any tag fits.
    function bit within_span(logic [KEY_BITS-1:0] tag);
      logic [KEY_BITS-1:0] base;
      int lowest;
      int highest;
      int offset;
      if (held.size() == 0)
        return 1'b1;
      base = have_last_tag ? last_tag : held[0].tag;
      lowest = tag_difference(tag, base);
      highest = lowest;
      foreach (held[i]) begin
        offset = tag_difference(held[i].tag, base);
        if (offset < lowest)
          lowest = offset;
        if (offset > highest)
          highest = offset;
      end
      if (have_last_tag) begin
        if (lowest > 0)
          lowest = 0;
        if (highest < 0)
          highest = 0;
      end
      return highest - lowest <= TAG_SPAN - (1 << shift);
    endfunction

    function entry_t add(logic [KEY_BITS-1:0] tag, logic [QUEUE_BITS-1:0] queue, longint edge_number);
      entry_t e;
      e.tag = tag;
      e.queue = queue;
      e.order = next_order++;
      e.edge_number = edge_number;
      if (!within_span(tag)) begin
        order_free = 1'b1;
        free_order_entries++;
      end
      held.push_back(e);
      enqueued++;
      return e;
    endfunction

    function int find(logic [KEY_BITS-1:0] tag, logic [QUEUE_BITS-1:0] queue);
      foreach (held[i])
        if (held[i].queue == queue && held[i].tag == tag)
          return i;
      return -1;
    endfunction

    // Returns an empty string when the dequeue is legal
    function string remove(logic [KEY_BITS-1:0] tag, logic [QUEUE_BITS-1:0] queue, longint edge_number,
                           output entry_t e);
      int index;
      longint earliest_pop;
      string problem;

      problem = "";
      index = find(tag, queue);
      if (index < 0) begin
        e.tag = tag;
        e.queue = queue;
        e.order = -1;
        e.edge_number = -1;
        return $sformatf("group %0d dequeued tag 0x%05h queue 0x%03h, which it does not hold", group, tag, queue);
      end
      e = held[index];

      if (edge_number < e.edge_number + ENQUEUE_TO_POP)
        problem = $sformatf("group %0d dequeued %s after only %0d edges", group, entry_text(e),
                            edge_number - e.edge_number);

      if (!order_free && problem == "") begin
        earliest_pop = e.edge_number + ENQUEUE_TO_POP;
        if (recent_dequeues.size() == CREDITS && recent_dequeues[0] + 1 > earliest_pop)
          earliest_pop = recent_dequeues[0] + 1;
        foreach (held[i])
          if (i != index && held[i].edge_number + ENQUEUE_TO_POP <= earliest_pop && leaves_before(held[i], e)) begin
            problem = $sformatf("group %0d dequeued %s ahead of %s", group, entry_text(e), entry_text(held[i]));
            break;
          end
      end

      held.delete(index);
      recent_dequeues.push_back(edge_number);
      if (recent_dequeues.size() > CREDITS)
        void'(recent_dequeues.pop_front());
      last_tag = tag;
      have_last_tag = held.size() != 0;
      dequeued++;
      if (held.size() == 0)
        order_free = 1'b0;
      return problem;
    endfunction

    function int count();
      return held.size();
    endfunction

  endclass

endpackage

#!/usr/bin/env python3
"""Writes a copy of the reference model whose priority check lets a replay placed in its first two
cycles at the head beat replay heads of a higher level, as the interface states the boost (section
Bus slots). The model's own bypass flag is stricter than the design's (an entry behind one that was
read from the SRAM counts as not bypassed), so this copy takes every replay placed that early as
boosted, which is looser than the rule. The locked model excuses only heads of the replay's level or
above. Used by make sim-boost-rule, a diagnostic run outside the sign-off."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

old = """        else if (placed_level(word, placed) < level)
          error("""
new = """        else if (placed_level(word, placed) < level && !placed_in_boost(word, placed))
          error("""
if text.count(old) != 1:
    sys.exit("model_boost_rule: priority check not found")
text = text.replace(old, new)

old = """    bit          bypassed;          // found at most two entries ahead, none of them through the SRAM
"""
new = old + """    bit          boosted_placement; // placed in its first two cycles at the head after the bypass
"""
if text.count(old) != 1:
    sys.exit("model_boost_rule: operation fields not found")
text = text.replace(old, new)

old = """            void'(replay[q].pop_front());
"""
new = """            op.boosted_placement = now <= later(op.presp + REPLAY_DELAY, last_replay_placed[q] + 1) + 1;
            void'(replay[q].pop_front());
"""
if text.count(old) != 1:
    sys.exit("model_boost_rule: replay placement not found")
text = text.replace(old, new)

old = """    // A retry that bypassed the SRAM reaches the head 6 cycles after its partial responses, or the"""
new = """    // The placed word is a replay that bypassed the SRAM, placed in its first two cycles at the head.
    function bit placed_in_boost(bus_t word, ivh_ref_op placed);
      return word.kind == KIND_SNOOP && placed != null && placed.placements > 1
             && placed.placed == now && placed.boosted_placement;
    endfunction

    // A retry that bypassed the SRAM reaches the head 6 cycles after its partial responses, or the"""
if text.count(old) != 1:
    sys.exit("model_boost_rule: boost window function not found")
text = text.replace(old, new)
open(target, "w").write(text)

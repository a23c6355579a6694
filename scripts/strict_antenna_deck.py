"""Write a stricter antenna deck from the kit's, at run time, into a build folder.

The kit's deck gives a net the looser limit of a net with a protection diode when any diode is
on the net, even one that only a higher metal joins, such as the driver of a long net. The
stricter deck judges every net by the limit without a diode, and counts a layer's ratio as zero
only where a diode is already joined at that layer. Each edit must match exactly once, so that a
changed kit deck stops here instead of giving the unedited rules.

usage: strict_antenna_deck.py KIT_DECK OUT_DECK
"""
import os
import re
import sys


def edit(text, pattern, replacement, what):
    new, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"strict antenna deck: the edit '{what}' matched {count} times, not once")
    return new


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kit_deck, out_deck = sys.argv[1:]
    with open(kit_deck) as handle:
        text = handle.read()
    # The deck finds its rule tables beside itself; the copy names the kit's folder.
    text = edit(text, r"(?m)^\s*script_dir = .*$",
                f"script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'", "rule table folder")
    # Each layer's ratio is zero where the net, as joined up to that layer, has a diode.
    text = edit(text, r"\{ var => eval\(layer\.to_s\) \}",
                "{ 'd' => diode, var => eval(layer.to_s) }", "diode beside each layer")
    text = edit(text, r"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)",
                "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)", "ratio without a joined diode")
    # No net takes the limit of a net with a diode.
    text = edit(text, r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)",
                "put('has_diode', 0)", "diode flag")
    with open(out_deck, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

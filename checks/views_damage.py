import argparse
import re
import sys

# damaged copies of the hand-off views, on which their checks must fail
KEEPOUT_PIN = "clk"
KEEPOUT_LAYER = "Metal3"
SWAPPED_PINS = ("smp_i[0]", "smp_i[1]")
REMOVED_ARC = ("smp_valid", "hold_rising")
SCALED_ARC = ("sym_valid", "rising_edge")
SCALE = 1.2


def lef_damage(text):
    # one obstruction and one pin moved into the north-west keep-out
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    x, y = width / 10, height * 7 / 8
    pins, obstructions = text.split("  OBS\n")
    obstructions = obstructions.replace(f"    LAYER {KEEPOUT_LAYER} ;\n",
                                        f"    LAYER {KEEPOUT_LAYER} ;\n      RECT {x:.3f} {y:.3f} {x + 10:.3f} {y + 10:.3f} ;\n", 1)
    text = pins + "  OBS\n" + obstructions
    pin = re.search(rf"  PIN {re.escape(KEEPOUT_PIN)}\n.*?  END {re.escape(KEEPOUT_PIN)}\n", text, re.S)
    moved = re.sub(r"RECT (\S+) (\S+) (\S+) (\S+) ;",
                   lambda match: f"RECT {x:.3f} {height - 0.72:.3f} {x + 0.2:.3f} {height:.3f} ;", pin.group(0))
    return text.replace(pin.group(0), moved)


def pins_damage(text):
    # two pins of one edge swapped in the pin order
    first, second = SWAPPED_PINS
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[1] in SWAPPED_PINS:
            other = second if words[1] == first else first
            lines[index] = line.replace(words[1].ljust(20), other.ljust(20), 1)
    return "".join(lines)


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def timing_group(text, pin, kind):
    start = text.index(f'pin("{pin}")')
    end = block(text, start)
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        group_start = start + match.start()
        group_end = block(text, group_start)
        if re.search(rf"timing_type : {kind};", text[group_start:group_end]):
            return group_start, group_end
    raise ValueError(f"no {kind} arc on {pin}")


def lib_damage(text):
    # one arc removed and the delays of another scaled
    start, end = timing_group(text, *REMOVED_ARC)
    text = text[:start] + text[end:]
    start, end = timing_group(text, *SCALED_ARC)
    scaled = re.sub(r"(cell_(?:rise|fall)\(\S+\) \{.*?values\(\")([^\"]+)",
                    lambda match: match.group(1) + ",".join(f"{float(value) * SCALE:.5f}" for value in match.group(2).split(",")),
                    text[start:end], flags=re.S)
    return text[:start] + scaled + text[end:]


parser = argparse.ArgumentParser()
parser.add_argument("view", choices=["lef", "pins", "lib"])
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
damage = {"lef": lef_damage, "pins": pins_damage, "lib": lib_damage}[arguments.view]
with open(arguments.source) as source:
    damaged = damage(source.read())
with open(arguments.target, "w") as target:
    target.write(damaged)
sys.exit(0)

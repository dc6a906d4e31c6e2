import pathlib
import re
import sys

mode, pins_path, lef_path, out_dir = sys.argv[1:5]
pins = open(pins_path).read()
lef = open(lef_path).read()


def pin_section(name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", lef, re.M | re.S)
    if not match:
        sys.exit(f"pin {name} is not in {lef_path}")
    return match


def replace_section(name, change):
    global lef
    match = pin_section(name)
    lef = lef[:match.start()] + change(match.group(0)) + lef[match.end():]


def shift_rects(section, dx):
    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0 + dx:g} {y0:g} {x1 + dx:g} {y1:g} ;"
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, section)


# in_data[0] and in_data[1] change places on the west edge.
if mode == "swapped":
    pins = pins.replace(",in_data[0],", ",swap,").replace(",in_data[1],", ",in_data[0],").replace(",swap,", ",in_data[1],")
    first, second = pin_section("in_data[0]").group(0), pin_section("in_data[1]").group(0)
    lef = lef.replace(first, "@first@").replace(second, "@second@")
    lef = lef.replace("@first@", first.replace("in_data[0]", "in_data[1]"))
    lef = lef.replace("@second@", second.replace("in_data[1]", "in_data[0]"))

# n_slot_strobe moves up from M5 to M6.
elif mode == "layer":
    pins = re.sub(r"^(north,\d+,n_slot_strobe,\w+,)M5,", r"\1M6,", pins, flags=re.M)
    replace_section("n_slot_strobe", lambda section: section.replace("LAYER M5 ;", "LAYER M6 ;"))

# s_slot_strobe moves one M5 track east of its twin.
elif mode == "twin":
    def moved(match):
        return f"{match.group(1)}{float(match.group(2)) + 0.048:.3f}"
    pins = re.sub(r"^(south,\d+,s_slot_strobe,\w+,M5,)(\S+)$", moved, pins, flags=re.M)
    replace_section("s_slot_strobe", lambda section: shift_rects(section, 0.048))

# out_valid reaches 0.1 um past the east edge.
elif mode == "outside":
    replace_section("out_valid", lambda section: shift_rects(section, 0.1))

else:
    sys.exit(f"unknown spoil {mode}")

out = pathlib.Path(out_dir)
out.mkdir(parents=True, exist_ok=True)
(out / pathlib.Path(pins_path).name).write_text(pins)
(out / pathlib.Path(lef_path).name).write_text(lef)

import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]


def main():
    source_dir = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    text = "\n".join((source_dir / name).read_text() for name in KIT_FILES)

    # The simulator writes no activity inside a module that is marked as a
    # cell definition or has a specify block, and power needs the activity
    # at the cells' pins. The checks run without timing, so the marks and the
    # specify blocks go, and the timing checks' delayed copies of the inputs
    # become the inputs themselves.
    text = re.sub(r"^`(end)?celldefine\s*$", "", text, flags=re.MULTILINE)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL)
    text = re.sub(r"^\s*wire delayed_\w+(, delayed_\w+)*;\s*$", "", text, flags=re.MULTILINE)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    # Flops and latches get 10 ps from clock to output. Without a delay there,
    # data races through the flops that sit behind the deeper branches of a
    # zero-delay clock tree.
    text = re.sub(r"\b(buf|not) \((Q|QN), (int_fwire_\w+)\)", r"\1 #(0.01) (\2, \3)", text)

    # The kit ships RVT models only. The other flavours have the same
    # function, so their modules are renamed copies. The kit guards its
    # primitives with `ifdef, so the copies do not define them twice.
    parts = []
    for flavour in FLAVOURS:
        parts.append(re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text))
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(parts))


if __name__ == "__main__":
    main()

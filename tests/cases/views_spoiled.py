"""Deliberate test bug: adds 30 ps to the setup tables of in_valid in a copy of the SS view."""
import re
import shutil
import sys

source_dir, target_dir = sys.argv[1], sys.argv[2]
shutil.copytree(source_dir, target_dir, dirs_exist_ok=True)
path = f"{target_dir}/txpc_SS.lib"
text = open(path).read()
start = text.index('pin("in_valid")')
setup = text.index("timing_type : setup_rising;", start)
end = text.index("timing()", setup)


def shifted(match):
    numbers = [f"{float(value) + 30.0:.2f}" for value in match.group(1).split(",")]
    return '"' + ",".join(numbers) + '"'


block = re.sub(r'"([-\d.,]+)"', shifted, text[setup:end])
open(path, "w").write(text[:setup] + block + text[end:])

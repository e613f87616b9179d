"""Stage stamps (flow/scripts/stamp.py) depend on content and relative names,
not on the checkout's or the build folder's place."""

import os
import pathlib
import shutil
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "flow" / "scripts" / "stamp.py"


def checkout(root, build):
    """A checkout at root with the stamp script, one script input and a
    build folder (a link to build, as made by hand)."""
    (root / "flow" / "scripts").mkdir(parents=True)
    shutil.copy(SCRIPT, root / "flow" / "scripts" / "stamp.py")
    (root / "flow" / "scripts" / "synth.tcl").write_text("yosys -import\n")
    build.mkdir(parents=True, exist_ok=True)
    (build / "tdec_top").mkdir(exist_ok=True)
    (build / "tdec_top" / "synth.v").write_text("module tdec_top; endmodule\n")
    os.symlink(build, root / "build")
    return root


def stamp(root, build=None, value=None, inputs=("flow/scripts/synth.tcl", "BUILD/tdec_top/synth.v")):
    """The stamp that the checkout at root writes, as its Makefile calls it:
    build paths absolute through the checkout's link, or build if given."""
    folder = str(build) if build else os.path.join(str(root), "build")
    files = [item.replace("BUILD", folder) for item in inputs]
    value = (value or "LANES=8 SDC=BUILD/x.sdc").replace("BUILD", folder)
    target = os.path.join(folder, "tdec_top", "synth.stamp")
    subprocess.run([sys.executable, "flow/scripts/stamp.py", "--build", folder, target, "--value", value, *files],
                   cwd=root, check=True)
    return pathlib.Path(target).read_text()


def test_second_checkout_same_build_folder(tmp_path):
    first = checkout(tmp_path / "first", tmp_path / "cache")
    second = checkout(tmp_path / "second", tmp_path / "cache")
    assert stamp(first) == stamp(second)


def test_second_checkout_own_build_folder(tmp_path):
    first = checkout(tmp_path / "first", tmp_path / "cache_first")
    second = checkout(tmp_path / "second", tmp_path / "cache_second")
    assert stamp(first) == stamp(second)
    # a build folder named by its own absolute path, outside the checkout
    assert stamp(first) == stamp(second, build=tmp_path / "cache_second")


@pytest.mark.parametrize("change", ["script", "build file", "value"])
def test_content_changes_the_stamp(tmp_path, change):
    root = checkout(tmp_path / "first", tmp_path / "cache")
    before = stamp(root)
    if change == "script":
        (root / "flow" / "scripts" / "synth.tcl").write_text("yosys -import\nsynth\n")
        assert stamp(root) != before
    elif change == "build file":
        (tmp_path / "cache" / "tdec_top" / "synth.v").write_text("module tdec_top(a); endmodule\n")
        assert stamp(root) != before
    else:
        assert stamp(root, value="LANES=4 SDC=BUILD/x.sdc") != before


def test_name_changes_the_stamp(tmp_path):
    root = checkout(tmp_path / "first", tmp_path / "cache")
    (root / "flow" / "scripts" / "other.tcl").write_text("yosys -import\n")
    assert stamp(root) != stamp(root, inputs=("flow/scripts/other.tcl", "BUILD/tdec_top/synth.v"))


def test_missing_input_fails(tmp_path):
    root = checkout(tmp_path / "first", tmp_path / "cache")
    with pytest.raises(subprocess.CalledProcessError):
        stamp(root, inputs=("flow/scripts/none.tcl",))

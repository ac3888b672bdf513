# Damaged copies of the hand-off views, each of which the views check must fail

import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile

import pytest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402

CHECK = os.path.join(views.ROOT, "checks", "views.py")
SCRATCH = os.path.join(views.ROOT, "build", "views_check")
ITEM_LINE = re.compile(r"^views: (\S+) (PASS|FAIL) (.*)$")


@pytest.fixture(scope="module")
def sources():
    options, paths = views.arguments(shlex.split(os.environ.get("PIC_VIEWS_OPTIONS", "")))
    present = [key for key, path in paths.items() if os.path.isfile(path)]
    if not present:
        pytest.fail(f"no hand-off view is built in {options.dir}; the tests fail rather than skip")
    return options, paths


def run_check(arguments, only=None):
    command = [sys.executable, CHECK, *arguments] + (["--only", only] if only else [])
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    items = {}
    for line in result.stdout.splitlines():
        match = ITEM_LINE.match(line)
        if match:
            items[match.group(1)] = (match.group(2), match.group(3))
    return result.returncode, items, result.stdout + result.stderr


def original_arguments(options, paths):
    arguments = ["--dir", options.dir, "--signoff-csv", options.signoff_csv]
    for key, path in paths.items():
        arguments += [f"--{key.replace('_', '-')}", path]
    return arguments


def linked_copy(paths):
    os.makedirs(SCRATCH, exist_ok=True)
    folder = tempfile.mkdtemp(prefix="damaged_", dir=SCRATCH)
    for key, name in views.FILES.items():
        if os.path.isfile(paths[key]):
            os.symlink(os.path.abspath(paths[key]), os.path.join(folder, name))
    return folder


def replace_file(folder, name, content):
    # The copy holds links to the originals: drop the link before writing, so
    # that an original is never written through it.
    target = os.path.join(folder, name)
    if os.path.lexists(target):
        os.unlink(target)
    assert not os.path.lexists(target)
    mode = "wb" if isinstance(content, bytes) else "w"
    with open(target, mode) as handle:
        handle.write(content)


def read_original(paths, key):
    if not os.path.isfile(paths[key]):
        pytest.fail(f"{paths[key]} is not built, so it cannot be damaged")
    with open(paths[key], encoding="utf-8") as handle:
        return handle.read()


def assert_detected(sources, item, damage, marker):
    options, paths = sources
    _, baseline, _ = run_check(original_arguments(options, paths), only=item)
    assert item in baseline, f"{item} was not reported on the undamaged views"
    folder = linked_copy(paths)
    try:
        damage(folder)
        code, damaged, output = run_check(["--dir", folder, "--signoff-csv", options.signoff_csv], only=item)
    finally:
        shutil.rmtree(folder)
    assert code != 0, output
    assert damaged.get(item, ("missing",))[0] == "FAIL", output
    assert marker in damaged[item][1], output
    # Where the undamaged views already fail this item, the damage must add its own reason
    assert baseline[item][0] == "PASS" or marker not in baseline[item][1], baseline[item]


def test_undamaged_views_pass(sources):
    options, paths = sources
    code, items, output = run_check(original_arguments(options, paths))
    failed = [name for name, (verdict, _) in items.items() if verdict == "FAIL"]
    assert code == 0 and not failed and "views: PASS" in output, output


def test_pin_dropped_from_lef(sources):
    _, paths = sources
    text = read_original(paths, "lef")
    damaged, count = re.subn(r"(?ms)^\s*PIN est_valid\n.*?^\s*END est_valid\n", "", text)
    assert count == 1

    def damage(folder):
        replace_file(folder, "pic.lef", damaged)
    assert_detected(sources, "pin-names", damage, "the LEF lacks est_valid")


def test_liberty_corners_swapped(sources):
    _, paths = sources
    for key in ("lib_slow", "lib_fast"):
        read_original(paths, key)

    def damage(folder):
        for name, key in (("pic_slow.lib", "lib_fast"), ("pic_fast.lib", "lib_slow")):
            os.unlink(os.path.join(folder, name))
            os.symlink(os.path.abspath(paths[key]), os.path.join(folder, name))
    assert_detected(sources, "liberty-corner", damage, "pic_slow.lib is at 1.32 V")


def test_related_clock_changed(sources):
    _, paths = sources
    text = read_original(paths, "lib_fast")
    start = text.index('pin("smp_valid")')
    end = text.index("\n    pin(", start + 1)
    block, count = re.subn(r'related_pin : "clk";', 'related_pin : "cfg_clk";', text[start:end])
    assert count > 0

    def damage(folder):
        replace_file(folder, "pic_fast.lib", text[:start] + block + text[end:])
    assert_detected(sources, "liberty-clocks", damage, "pic_fast.lib smp_valid is on cfg_clk")


def test_gds_top_cell_renamed(sources):
    _, paths = sources
    if not os.path.isfile(paths["gds"]):
        pytest.fail(f"{paths['gds']} is not built, so it cannot be damaged")
    import klayout.db as db

    def damage(folder):
        layout = db.Layout()
        layout.read(paths["gds"])
        layout.top_cells()[0].name = "pic_renamed"
        os.unlink(os.path.join(folder, "pic.gds"))
        layout.write(os.path.join(folder, "pic.gds"))
    assert_detected(sources, "gds", damage, "pic_renamed")


def test_sdc_sources_a_file(sources):
    _, paths = sources
    text = read_original(paths, "sdc_func")

    def damage(folder):
        replace_file(folder, "pic_func.sdc", "source /opt/signoff/sdc.tcl\n" + text)
    assert_detected(sources, "sdc-func", damage, "sources /opt/signoff/sdc.tcl")

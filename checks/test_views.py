#!/usr/bin/env python3
# Damaged copies of the hand-off views, each of which the views check must fail

import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402

CHECK = os.path.join(views.ROOT, "checks", "views.py")
ITEM_LINE = re.compile(r"^views: (\S+) (PASS|FAIL) (.*)$")


def scratch():
    base = os.environ.get("PIC_CHECKS_DIR", os.path.join(views.ROOT, "build", "checks"))
    return os.path.join(base, "views_check")


def run_check(arguments, only=None):
    command = [sys.executable, CHECK, *arguments] + (["--only", only] if only else [])
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    items = {}
    for line in result.stdout.splitlines():
        match = ITEM_LINE.match(line)
        if match:
            items[match.group(1)] = (match.group(2), match.group(3))
    return result.returncode, items, result.stdout + result.stderr


def shared_arguments(options):
    arguments = ["--clock-tree", options.clock_tree] if options.clock_tree else []
    if options.pin_order:
        arguments += ["--pin-order", options.pin_order, "--outline", options.outline]
    return arguments


def original_arguments(options, paths):
    arguments = ["--dir", options.dir, "--config", options.config, "--signoff-csv", options.signoff_csv,
                 *shared_arguments(options)]
    for key, path in paths.items():
        arguments += [f"--{key.replace('_', '-')}", path]
    return arguments


def linked_copy(paths):
    os.makedirs(scratch(), exist_ok=True)
    folder = tempfile.mkdtemp(prefix="damaged_", dir=scratch())
    for key, name in views.FILES.items():
        if os.path.isfile(paths[key]):
            os.symlink(os.path.abspath(paths[key]), os.path.join(folder, name))
    return folder


def pin_block(text, pin):
    start = text.index(f'pin("{pin}")')
    following = re.compile(r"\n\s*(?:pin|bus)\(").search(text, start + 1)
    return start, following.start() if following else len(text)


def without_timings(block, related):
    # Timing groups of one pin whose related_pin is the given clock, found by
    # their braces
    kept = []
    removed = 0
    position = 0
    for match in re.finditer(r"timing\(\)\s*\{", block):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(block[end], 0)
            if depth == 0:
                break
            end += 1
        group = block[match.start():end + 1]
        if f'related_pin : "{related}";' in group:
            line_start = block.rindex("\n", 0, match.start()) + 1
            kept.append(block[position:line_start])
            position = end + 2 if block[end + 1:end + 2] == "\n" else end + 1
            removed += 1
    kept.append(block[position:])
    return "".join(kept), removed


def replace_file(folder, name, content):
    # The copy holds links to the originals: drop the link before writing, so
    # that an original is never written through it.
    target = os.path.join(folder, name)
    if os.path.lexists(target):
        os.unlink(target)
    if os.path.lexists(target):
        raise AssertionError(f"{target} could not be removed before writing")
    mode = "wb" if isinstance(content, bytes) else "w"
    with open(target, mode) as handle:
        handle.write(content)


class DamagedViews(unittest.TestCase):

    # No test is ever skipped: views that are not built fail every test
    @classmethod
    def setUpClass(cls):
        given = os.environ.get("PIC_VIEWS_OPTIONS", "")
        try:
            cls.options, cls.paths = views.arguments(shlex.split(given))
        except SystemExit:
            raise AssertionError(f"PIC_VIEWS_OPTIONS '{given}' are not options of checks/views.py (--config is required)")
        present = [key for key, path in cls.paths.items() if os.path.isfile(path)]
        if not present:
            raise AssertionError(f"no hand-off view is built in {cls.options.dir}; the tests fail rather than skip")

    def read_original(self, key):
        if not os.path.isfile(self.paths[key]):
            self.fail(f"{self.paths[key]} is not built, so it cannot be damaged")
        with open(self.paths[key], encoding="utf-8") as handle:
            return handle.read()

    def assert_detected(self, item, damage, marker):
        _, baseline, _ = run_check(original_arguments(self.options, self.paths), only=item)
        self.assertIn(item, baseline, f"{item} was not reported on the undamaged views")
        folder = linked_copy(self.paths)
        try:
            damage(folder)
            code, damaged, output = run_check(["--dir", folder, "--config", self.options.config,
                                               "--signoff-csv", self.options.signoff_csv,
                                               *shared_arguments(self.options)], only=item)
        finally:
            shutil.rmtree(folder)
        self.assertNotEqual(code, 0, output)
        self.assertEqual(damaged.get(item, ("missing",))[0], "FAIL", output)
        self.assertIn(marker, damaged[item][1], output)
        # Where the undamaged views already fail this item, the damage must add its own reason
        self.assertTrue(baseline[item][0] == "PASS" or marker not in baseline[item][1], baseline[item])

    def test_undamaged_views_pass(self):
        code, items, output = run_check(original_arguments(self.options, self.paths))
        failed = [name for name, (verdict, _) in items.items() if verdict == "FAIL"]
        self.assertTrue(code == 0 and not failed and "views: PASS" in output, output)

    def test_start_abstract_moved(self):
        # The views against a start that is their own copy with one LEF pin moved
        text = self.read_original("lef")
        damaged, count = re.subn(r"(?ms)(^\s*PIN est_valid\n.*?RECT\s+)(-?[\d.]+)", lambda match: match.group(1) + f"{float(match.group(2)) + 1.0:.3f}", text, count=1)
        self.assertEqual(count, 1)
        start = linked_copy(self.paths)
        try:
            arguments = original_arguments(self.options, self.paths) + ["--start", start]
            code, items, output = run_check(arguments, only="abstract-unchanged")
            self.assertEqual(items.get("abstract-unchanged", ("missing",))[0], "PASS", output)
            replace_file(start, "pic.lef", damaged)
            code, items, output = run_check(arguments, only="abstract-unchanged")
        finally:
            shutil.rmtree(start)
        self.assertNotEqual(code, 0, output)
        self.assertEqual(items.get("abstract-unchanged", ("missing",))[0], "FAIL", output)
        self.assertIn("the LEF's pins est_valid differ", items["abstract-unchanged"][1], output)

    def test_pin_dropped_from_lef(self):
        text = self.read_original("lef")
        damaged, count = re.subn(r"(?ms)^\s*PIN est_valid\n.*?^\s*END est_valid\n", "", text)
        self.assertEqual(count, 1)

        def damage(folder):
            replace_file(folder, "pic.lef", damaged)
        self.assert_detected("pin-names", damage, "the LEF lacks est_valid")

    def test_two_pins_swapped(self):
        # The first two pins of the pin-order file's first side trade places in
        # the DEF and the LEF alike
        order = views.read_pins(self.paths["pins"])["order"]
        side = next(iter(order))
        first, second = order[side][:2]
        def_text = self.read_original("def")
        lef_text = self.read_original("lef")

        def swap(text, pattern):
            found = {name: re.search(pattern(re.escape(name)), text) for name in (first, second)}
            self.assertTrue(all(found.values()), f"{first} or {second} not found")
            (a, b) = sorted(found.values(), key=lambda match: match.start(2))
            return text[:a.start(2)] + b.group(2) + text[a.end(2):b.start(2)] + a.group(2) + text[b.end(2):]
        damaged_def = swap(def_text, lambda name: r"(?s)(-\s+" + name + r"\s+\+\s+NET.*?\+\s+(?:FIXED|PLACED)\s+)(\(\s*-?\d+\s+-?\d+\s*\)\s+\w+)")
        damaged_lef = swap(lef_text, lambda name: r"(?ms)(^\s*PIN " + name + r"\n.*?PORT\n)(.*?)(?=^\s*END\n)")

        def damage(folder):
            replace_file(folder, "pic.def", damaged_def)
            replace_file(folder, "pic.lef", damaged_lef)
        self.assert_detected("pin-sides", damage, f"does not run")

    def test_pin_order_file_changed(self):
        # The hand-off's pin-order file against the configuration's own, or
        # against itself where the configuration keeps none, with two pins
        # traded in the copy
        text = self.read_original("pins")
        lines = text.split("\n")
        index = next(k for k, line in enumerate(lines) if line and not line.startswith("#")
                     and lines[k + 1] and not lines[k + 1].startswith("#"))
        lines[index], lines[index + 1] = lines[index + 1], lines[index]
        pin_order = self.options.pin_order or self.paths["pins"]
        outline = self.options.outline or os.path.join(os.path.dirname(os.path.abspath(self.paths["def"])), "outline.txt")
        folder = linked_copy(self.paths)
        try:
            if not self.options.outline:
                die = views.read_def(self.paths["def"])["die"]
                with open(os.path.join(folder, "outline.txt"), "w") as handle:
                    handle.write(f"die, um\t{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}\n")
                outline = os.path.join(folder, "outline.txt")
            arguments = ["--config", self.options.config, "--signoff-csv", self.options.signoff_csv,
                         "--pin-order", pin_order, "--outline", outline]
            code, items, output = run_check(["--dir", self.options.dir] + arguments, only="own-abstract")
            self.assertEqual(items.get("own-abstract", ("missing",))[0], "PASS", output)
            replace_file(folder, "pic.pins", "\n".join(lines))
            code, items, output = run_check(["--dir", folder] + arguments, only="own-abstract")
        finally:
            shutil.rmtree(folder)
        self.assertNotEqual(code, 0, output)
        self.assertEqual(items.get("own-abstract", ("missing",))[0], "FAIL", output)
        self.assertIn("differs from", items["own-abstract"][1], output)

    def test_liberty_corners_swapped(self):
        for key in ("lib_slow", "lib_fast"):
            self.read_original(key)

        def damage(folder):
            for name, key in (("pic_slow.lib", "lib_fast"), ("pic_fast.lib", "lib_slow")):
                os.unlink(os.path.join(folder, name))
                os.symlink(os.path.abspath(self.paths[key]), os.path.join(folder, name))
        self.assert_detected("liberty-corner", damage, "pic_slow.lib is at 1.32 V")

    def test_related_clock_changed(self):
        text = self.read_original("lib_fast")
        start = text.index('pin("smp_valid")')
        end = text.index("\n    pin(", start + 1)
        block, count = re.subn(r'related_pin : "clk";', 'related_pin : "cfg_clk";', text[start:end])
        self.assertGreater(count, 0)

        def damage(folder):
            replace_file(folder, "pic_fast.lib", text[:start] + block + text[end:])
        self.assert_detected("liberty-clocks", damage, "pic_fast.lib smp_valid is on cfg_clk")

    def test_scan_en_cfg_clk_arcs_removed(self):
        text = self.read_original("lib_test_slow")
        start, end = pin_block(text, "scan_en")
        block, removed = without_timings(text[start:end], "cfg_clk")
        self.assertEqual(removed, 2, "scan_en should have a setup and a hold arc on cfg_clk")

        def damage(folder):
            replace_file(folder, "pic_test_slow.lib", text[:start] + block + text[end:])
        self.assert_detected("test-clocks", damage, "pic_test_slow.lib scan_en is related to clk, and the netlist connects it to cfg_clk, clk")

    def test_early_view_later_than_its_view(self):
        # One output's clock-to-output table of an early view raised above the
        # late view's, as if the early paths were slower
        text = self.read_original("lib_slow_min")
        start, end = pin_block(text, "acc_valid")
        block = text[start:end]
        values = re.search(r'cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', block)
        self.assertIsNotNone(values, "acc_valid has no cell_rise table")
        raised = ",".join(f"{float(value) + 0.2:.5f}" for value in values.group(1).split(","))
        block = block[:values.start(1)] + raised + block[values.end(1):]

        def damage(folder):
            replace_file(folder, "pic_slow_min.lib", text[:start] + block + text[end:])
        self.assert_detected("early-views", damage, "pic_slow_min.lib acc_valid cell_rise")

    def test_scan_out_untimed_in_test_view(self):
        text = self.read_original("lib_test_fast")
        start, end = pin_block(text, "scan_out[7]")
        block, removed = without_timings(text[start:end], "cfg_clk")
        self.assertGreater(removed, 0)

        def damage(folder):
            replace_file(folder, "pic_test_fast.lib", text[:start] + block + text[end:])
        self.assert_detected("test-arcs", damage, "pic_test_fast.lib has no timing arc on scan_out[7]")

    def test_synchronizer_input_moved(self):
        # The first stage of u_reg_port's compute reset synchronizer takes its
        # own reset net as data, so rst_n no longer reaches cfg_clk
        text = self.read_original("verilog")
        begin = text.index("\\u_reg_port/u_compute_reset_sync/first_stage$")
        finish = text.index(";", begin)
        statement = text[begin:finish]
        reset = re.findall(r"\.RESET_B\(([^()]*)\)", statement)
        data = list(re.finditer(r"\.D\(([^()]*)\)", statement))
        self.assertTrue(len(reset) == 1 and len(data) == 1, statement)
        damaged = text[:begin + data[0].start(1)] + reset[0] + text[begin + data[0].end(1):]

        def damage(folder):
            replace_file(folder, "pic.v", damaged)
        self.assert_detected("test-clocks", damage, "rst_n is related to cfg_clk, clk, and the netlist connects it to clk")

    def test_test_sdc_holds_scan_en(self):
        text = self.read_original("sdc_test")

        def damage(folder):
            replace_file(folder, "pic_test.sdc", text + "set_case_analysis 1 [get_ports {scan_en}]\n")
        self.assert_detected("sdc-test", damage, "scan_en is held at 1 by set_case_analysis")

    def test_gds_top_cell_renamed(self):
        if not os.path.isfile(self.paths["gds"]):
            self.fail(f"{self.paths['gds']} is not built, so it cannot be damaged")
        import klayout.db as db

        def damage(folder):
            layout = db.Layout()
            layout.read(self.paths["gds"])
            layout.top_cells()[0].name = "pic_renamed"
            os.unlink(os.path.join(folder, "pic.gds"))
            layout.write(os.path.join(folder, "pic.gds"))
        self.assert_detected("gds", damage, "pic_renamed")

    def test_sdc_sources_a_file(self):
        text = self.read_original("sdc_func")

        def damage(folder):
            replace_file(folder, "pic_func.sdc", "source /opt/signoff/sdc.tcl\n" + text)
        self.assert_detected("sdc-func", damage, "sources /opt/signoff/sdc.tcl")

    def test_sdc_sets_a_port_driver(self):
        text = self.read_original("sdc_func")

        def damage(folder):
            replace_file(folder, "pic_func.sdc", text + "set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} [get_ports {clk}]\n")
        self.assert_detected("sdc-func", damage, "set_driving_cell sets a port driver")


# Runner for make: every test must run and pass, and a skip counts as a failure
def main():
    expected = unittest.defaultTestLoader.getTestCaseNames(DamagedViews)
    suite = unittest.defaultTestLoader.loadTestsFromTestCase(DamagedViews)
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=2).run(suite)
    # A class set-up error stands for no test of its own, so tests are counted by name
    missed = {test.id() for test, _ in result.failures + result.errors + result.skipped if isinstance(test, unittest.TestCase)}
    missed |= {test.id() for test in result.unexpectedSuccesses}
    passed = result.testsRun - len(missed)
    print(f"{passed} passed, {len(expected) - passed} failed")
    if not result.wasSuccessful() or result.skipped or passed != len(expected):
        print(f"test_views: FAIL {passed} of {len(expected)} tests passed")
        return 1
    print(f"test_views: PASS all {len(expected)} tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())

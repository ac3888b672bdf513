#!/usr/bin/env python3
# Damaged copies of a DEF with spare clusters, each of which the spare check must fail

import os
import re
import shlex
import subprocess
import sys
import tempfile
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

CHECK = os.path.join(spares.ROOT, "checks", "spares.py")
FAULT_LINE = re.compile(r"^spares: FAULT (\w+): (.*)$")
TIMEOUT = 900


def scratch():
    base = os.environ.get("PIC_CHECKS_DIR", os.path.join(spares.ROOT, "build", "checks"))
    folder = os.path.join(base, "spares_faults")
    os.makedirs(folder, exist_ok=True)
    return folder


def run_check(arguments):
    result = subprocess.run([sys.executable, CHECK, *arguments], capture_output=True, text=True, timeout=TIMEOUT)
    faults = [match.groups() for match in map(FAULT_LINE.match, result.stdout.splitlines()) if match]
    return result.returncode, faults, result.stdout + result.stderr


def whole(value):
    if value != int(value):
        raise AssertionError(f"coordinate {value} is not a whole DEF unit")
    return int(value)


class DamagedSpares(unittest.TestCase):
    load = None

    # No test is ever skipped: a DEF that is not there fails every test
    @classmethod
    def setUpClass(cls):
        given = os.environ.get("PIC_SPARES_OPTIONS", "")
        try:
            cls.options = spares.arguments(shlex.split(given))
        except SystemExit:
            raise AssertionError(f"PIC_SPARES_OPTIONS '{given}' are not options of checks/spares.py (--def and --plan)")
        if not os.path.isfile(cls.options.def_file):
            raise AssertionError(f"{cls.options.def_file} is not built; the tests fail rather than skip")
        cls.checker = spares.Checker(cls.options)
        cls.spares, _ = cls.checker.run()
        cls.design = cls.checker.design
        with open(cls.options.def_file, encoding="utf-8") as handle:
            cls.text = handle.read()
        cls.used = set()
        if cls.options.used:
            cls.used = cls.checker.read_used(cls.options.used)

    # Command lines and copies

    def arguments(self, def_file, used=None, plan=None):
        options = self.options
        result = ["--def", def_file, "--plan", plan or options.plan, "--tech-lef", options.tech_lef,
                  "--cell-lef", options.cell_lef, "--macro-lef-dir", options.macro_lef_dir]
        for path in options.lef or []:
            result += ["--lef", path]
        if used or options.used:
            result += ["--used", used or options.used]
        if options.floorplan:
            result.append("--floorplan")
        return result

    def check_copy(self, text, used_names=None):
        folder = tempfile.mkdtemp(prefix="damaged_", dir=scratch())
        path = os.path.join(folder, "damaged.def")
        try:
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text)
            used = None
            if used_names is not None:
                used = os.path.join(folder, "used.txt")
                with open(used, "w", encoding="utf-8") as handle:
                    handle.write("".join(f"{name}\n" for name in sorted(used_names)))
            return run_check(self.arguments(path, used=used))
        finally:
            for name in os.listdir(folder):
                os.unlink(os.path.join(folder, name))
            os.rmdir(folder)

    def assert_fault(self, result, rule, *words):
        code, faults, output = result
        self.assertNotEqual(code, 0, output)
        matching = [text for found, text in faults if found == rule and all(word in text for word in words)]
        self.assertTrue(matching, f"no '{rule}' fault naming {', '.join(words)}:\n{output[-4000:]}")

    # Picking spares and tie pins

    def free_gates(self):
        names = [name for name, state in self.checker.state.items() if state == "free"
                 and not self.checker.is_flop(self.spares[name][0].master)]
        if not names:
            self.fail("the DEF has no free spare gate to damage")
        return sorted(names)

    def signal_net(self):
        for name, net in sorted(self.design.nets.items()):
            if not net.special and name not in self.checker.tie_names and len(net.pins) >= 2 \
                    and all(component != "PIN" for component, _ in net.pins):
                return name
        self.fail("the DEF has no signal net to join")

    def plain_load(self):
        # An input of an ordinary gate, away from every clock, reset and scan path
        if type(self).load is None:
            checker = self.checker
            for component in sorted(self.design.components.values(), key=lambda entry: entry.name):
                macro = checker.library.macros[component.master]
                if component.name.startswith("spare_") \
                        or not checker.standard(component) or component.master in spares.TIE_CELLS \
                        or checker.is_flop(component.master) or "GCLK" in macro.pins \
                        or len(checker.signal_pins(component.master, "INPUT")) < 2 \
                        or len(checker.signal_pins(component.master, "OUTPUT")) != 1:
                    continue
                for pin in checker.signal_pins(component.master, "INPUT"):
                    net = self.design.nets.get(self.design.pin_net.get((component.name, pin)))
                    if net is not None and not net.special and net.use in (None, "SIGNAL"):
                        type(self).load = (component.name, pin, net.name)
                        break
                if type(self).load:
                    break
            else:
                self.fail("the DEF has no ordinary gate input to move")
        return type(self).load

    def connect_output(self, text, name):
        # The spare's output drives a gate input taken off its own net
        output = self.checker.signal_pins(self.spares[name][0].master, "OUTPUT")[0]
        component, pin, net_name = self.plain_load()
        _, begin, end = self.statement_spans(text, net_name)[0]
        statement = text[begin:end].replace(f" ( {component} {pin} )", "", 1)
        self.assertNotEqual(statement, text[begin:end], f"{component}/{pin} is not written in {net_name}")
        text = text[:begin] + statement + text[end:]
        anchor = text.index("\nEND NETS")
        added = f"\n    - {name}_eco ( {name} {output} ) ( {component} {pin} ) + USE SIGNAL ;"
        return text[:anchor] + added + text[anchor:], f"{component}/{pin}"

    def tie_pin(self, key, graph):
        # The Via1 on a tied pin, and its stub as the check finds it
        nodes, neighbours, pins = graph
        node = pins[key]
        vias = [other for other in neighbours[node] if nodes[other]["cut"]]
        self.assertEqual(len(vias), 1, f"{key} has {len(vias)} Via1 in the undamaged DEF")
        stub = spares.stub_of(nodes, neighbours, set(pins.values()), vias[0])
        element = nodes[vias[0]]["element"]
        # A via that lies on the trunk itself needs no stub to stay tied
        direct = any(nodes[other]["trunk"] for other in neighbours[vias[0]])
        return {"via": vias[0], "stub": stub, "x": element[2], "y": element[3], "key": key, "direct": direct}

    def tied_pins(self, net_name):
        graph = self.checker.tie_graphs.get(net_name)
        if graph is None:
            self.fail(f"{net_name} has no wiring to damage")
        result = []
        for key in graph[2]:
            component = key[0]
            if self.checker.state.get(component) == "free" and key[1] in self.spare_inputs(component):
                result.append(self.tie_pin(key, graph))
        return result

    def spare_inputs(self, name):
        master = self.spares[name][0].master
        return ["D"] if self.checker.is_flop(master) else self.checker.signal_pins(master, "INPUT")

    def cluster_vias(self, cluster):
        found = []
        for level in ("hi", "lo"):
            net = f"spare_{cluster}_{level}"
            if net in self.checker.tie_graphs:
                found += [(entry["x"], net, entry) for entry in self.tied_pins(net)]
        return sorted(found, key=lambda item: item[0])

    # DEF text edits

    def statement_spans(self, text, name):
        spans = []
        for section in ("SPECIALNETS", "NETS"):
            start = text.find(f"\n{section} ")
            end = text.find(f"\nEND {section}", start)
            if start < 0:
                continue
            for match in re.finditer(rf"(?m)^[ \t]*- {re.escape(name)}(?=\s)", text[start:end]):
                begin = start + match.start()
                spans.append((section, begin, text.index(";", begin) + 1))
        if not spans:
            self.fail(f"net {name} is not in the DEF's NETS or SPECIALNETS")
        return spans

    def serialize(self, net, elements):
        wiring = self.checker.wiring
        special = net.special
        parts = []
        for element in elements:
            kind = element[0]
            if kind == "via":
                _, name, x, y, orient = element
                layer = wiring.via_layers(name)[0]
                width = " 0" if special else ""
                turn = f" {orient}" if orient != "N" else ""
                parts.append(f"{layer}{width} ( {whole(x)} {whole(y)} ) {name}{turn}")
                continue
            layer, rect = element[1], element[2]
            if kind == "wire":
                horizontal = element[3]
                width = (rect[3] - rect[1]) if horizontal else (rect[2] - rect[0])
                if not special and width != wiring.default_width(layer, net.rule):
                    self.fail(f"{net.name} has a {width} wide wire on {layer}, which a regular net cannot write")
                if horizontal:
                    centre = (rect[1] + rect[3]) / 2
                    points = f"( {whole(rect[0])} {whole(centre)} 0 ) ( {whole(rect[2])} {whole(centre)} 0 )"
                else:
                    centre = (rect[0] + rect[2]) / 2
                    points = f"( {whole(centre)} {whole(rect[1])} 0 ) ( {whole(centre)} {whole(rect[3])} 0 )"
                parts.append(f"{layer} {whole(width)} {points}" if special else f"{layer} {points}")
            else:
                origin = f"( {whole(rect[0])} {whole(rect[1])} )"
                patch = f"RECT ( 0 0 {whole(rect[2] - rect[0])} {whole(rect[3] - rect[1])} )"
                parts.append(f"{layer} 0 {origin} {patch}" if special else f"{layer} {origin} {patch}")
        return parts

    def rebuilt(self, text, net_name, elements=None, pins=None):
        # The net written again from its parsed shapes, with the given changes
        net = self.design.nets[net_name]
        elements = net.elements if elements is None else elements
        pins = net.pins if pins is None else pins
        spans = self.statement_spans(text, net_name)
        connections = " ".join(f"( {component} {pin} )" for component, pin in pins)
        use = f" + USE {net.use}" if net.use else ""
        parts = self.serialize(net, elements)
        statement = f"    - {net_name} {connections}{use}"
        if parts:
            statement += "\n      + ROUTED " + "\n      NEW ".join(parts)
        statement += " ;"
        section = spans[0][0]
        for _, begin, end in sorted(spans, key=lambda span: -span[1]):
            text = text[:begin] + text[end:]
        anchor = text.find(f"\nEND {section}")
        return text[:anchor] + "\n" + statement + text[anchor:]

    def with_connection(self, text, net_name, component, pin):
        _, begin, _ = self.statement_spans(text, net_name)[0]
        head = re.compile(rf"- {re.escape(net_name)}(?=\s)").match(text, text.index("-", begin))
        return text[:head.end()] + f" ( {component} {pin} )" + text[head.end():]

    def wire(self, net, layer, x1, y1, x2, y2):
        width = 200 if net.special else self.checker.wiring.default_width(layer, net.rule)
        half = width // 2
        horizontal = y1 == y2
        if horizontal:
            rect = (min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half)
        else:
            rect = (x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half)
        return ("wire", layer, rect, horizontal)

    def elements_without(self, net_name, nodes_removed):
        nodes = self.checker.tie_graphs[net_name][0]
        removed = {id(nodes[index]["element"]) for index in nodes_removed}
        return [element for element in self.design.nets[net_name].elements if id(element) not in removed]

    # The undamaged DEF

    def test_good_def_passes(self):
        code, faults, output = run_check(self.arguments(self.options.def_file))
        self.assertTrue(code == 0 and not faults and "spares: PASS" in output, output[-4000:])

    def test_rebuilt_tie_nets_pass(self):
        # The tests' own writer of tie wiring, with nothing changed, must pass
        text = self.text
        for net_name in sorted(self.checker.tie_graphs):
            text = self.rebuilt(text, net_name)
        code, faults, output = self.check_copy(text)
        self.assertTrue(code == 0 and not faults, output[-4000:])

    # Inventory

    def test_spare_removed(self):
        name = self.free_gates()[0]
        component, cluster = self.spares[name]
        text = re.sub(rf"(?m)^[ \t]*- {re.escape(name)} \S+ [^;]*;\n", "", self.text, count=1)
        text = re.sub(rf"\( {re.escape(name)} \S+ \) ?", "", text)
        self.assertNotIn(f" {name} ", text)
        self.assert_fault(self.check_copy(text), "inventory", f"cluster {cluster}", f"lacks 1 {component.master}")

    def test_spare_not_in_plan(self):
        name = self.free_gates()[0]
        component, cluster = self.spares[name]
        extra = f"spare_{cluster}_extra_0"
        line = f"    - {extra} {component.master} + PLACED ( {component.x} {component.y + 100000} ) {component.orient} ;\n"
        anchor = self.text.index("\nEND COMPONENTS") + 1
        text = self.text[:anchor] + line + self.text[anchor:]
        self.assert_fault(self.check_copy(text), "inventory", f"cluster {cluster}", f"has 1 {component.master} that the plan does not count")

    # Outputs and inputs

    def test_output_connected(self):
        name = self.free_gates()[0]
        text, load = self.connect_output(self.text, name)
        self.assert_fault(self.check_copy(text), "output", f"free spare {name} drives {load}")

    def test_output_connected_and_listed_as_used(self):
        # The same change with the spare on the used list is what an ECO does
        name = self.free_gates()[0]
        text, _ = self.connect_output(self.text, name)
        code, faults, output = self.check_copy(text, used_names=self.used | {name})
        self.assertTrue(code == 0 and not faults, output[-4000:])

    def test_used_spare_drives_nothing(self):
        name = self.free_gates()[0]
        self.assert_fault(self.check_copy(self.text, used_names=self.used | {name}), "used", name, "drives nothing")

    def test_input_moved_to_another_net(self):
        name = self.free_gates()[0]
        pin = self.spare_inputs(name)[0]
        tie = self.design.pin_net[(name, pin)]
        other = self.signal_net()
        pins = [key for key in self.design.nets[tie].pins if key != (name, pin)]
        text = self.rebuilt(self.text, tie, pins=pins)
        text = self.with_connection(text, other, name, pin)
        self.assert_fault(self.check_copy(text), "input", f"free spare {name} input {pin} is on {other}")

    # Tie wiring

    def test_metal3_on_tie_net(self):
        net_name = sorted(self.checker.tie_graphs)[0]
        net = self.design.nets[net_name]
        pin = self.tied_pins(net_name)[0]
        extra = self.wire(net, "Metal3", pin["x"], pin["y"], pin["x"] + 2000, pin["y"])
        text = self.rebuilt(self.text, net_name, elements=net.elements + [extra])
        self.assert_fault(self.check_copy(text), "layer", f"tie net {net_name}", "Metal3")

    def test_stub_removed_leaves_pin_open(self):
        net_name = sorted(self.checker.tie_graphs)[0]
        target = next((pin for pin in self.tied_pins(net_name) if len(pin["stub"]) > 1 and not pin["direct"]), None)
        self.assertIsNotNone(target, f"no tied pin of {net_name} reaches the trunk through a stub")
        elements = self.elements_without(net_name, target["stub"])
        text = self.rebuilt(self.text, net_name, elements=elements)
        component, pin = target["key"]
        self.assert_fault(self.check_copy(text), "open", f"tie net {net_name} does not reach {component}/{pin}")

    def test_tie_nets_shorted(self):
        # A north-south Metal2 wire from one trunk to the other, clear of every
        # stub, in the first cluster whose trunks leave room for one
        for cluster in sorted(self.checker.clusters):
            high, low = f"spare_{cluster}_hi", f"spare_{cluster}_lo"
            trunks = {}
            for net_name in (high, low):
                nodes = self.checker.tie_graphs[net_name][0]
                trunks[net_name] = [node["shapes"][0][1] for node in nodes if node["trunk"]]
                self.assertTrue(trunks[net_name], f"{net_name} has no trunk")
            vias = [x for x, _, _ in self.cluster_vias(cluster)]
            for upper in trunks[high]:
                for lower in trunks[low]:
                    left, right = max(upper[0], lower[0]) + 500, min(upper[2], lower[2]) - 500
                    for x in range(int(left) // 10 * 10, int(right), 10):
                        if all(abs(x - via) >= 600 for via in vias):
                            y1, y2 = (upper[1] + upper[3]) / 2, (lower[1] + lower[3]) / 2
                            net = self.design.nets[high]
                            bridge = self.wire(net, "Metal2", x, whole(min(y1, y2)), x, whole(max(y1, y2)))
                            text = self.rebuilt(self.text, high, elements=net.elements + [bridge])
                            self.assert_fault(self.check_copy(text), "short", f"tie nets {high} and {low} touch")
                            return
        self.fail("no cluster leaves room to join its tie nets clear of the stubs")

    def test_via_hangs_off_another_stub(self):
        # Pin B loses its own stub and is joined by a Metal2 jog to the Via1 of
        # its neighbour A, so that A's Via1 and stub carry B
        for cluster in sorted(self.checker.clusters):
            vias = self.cluster_vias(cluster)
            for (x_a, net_a, a), (x_b, net_b, b) in zip(vias, vias[1:]):
                for first, second in ((a, b), (b, a)):
                    if net_a != net_b or len(second["stub"]) < 2 or second["direct"] or x_a == x_b:
                        continue
                    net = self.design.nets[net_a]
                    jog = [self.wire(net, "Metal2", second["x"], first["y"], first["x"], first["y"])]
                    if second["y"] != first["y"]:
                        jog.append(self.wire(net, "Metal2", second["x"], second["y"], second["x"], first["y"]))
                    # The jog must meet the trunk only through A, or B would keep a path
                    # of its own, and must keep clear of the other tie net
                    nodes = self.checker.tie_graphs[net_a][0]
                    trunk = [node["shapes"][0][1] for node in nodes if node["trunk"]]
                    if any(spares.touch(element[2], rect) for element in jog for rect in trunk):
                        continue
                    other = f"spare_{cluster}_{'lo' if net_a.endswith('_hi') else 'hi'}"
                    clear = [rect for node in self.checker.tie_graphs.get(other, ([],))[0]
                             for layer, rect in node["shapes"] if layer == "Metal2"]
                    if any(spares.touch(element[2], rect) for element in jog for rect in clear):
                        continue
                    elements = self.elements_without(net_a, second["stub"] - {second["via"]}) + jog
                    text = self.rebuilt(self.text, net_a, elements=elements)
                    component, pin = first["key"]
                    self.assert_fault(self.check_copy(text), "leaf", f"{component}/{pin} on {net_a} is not a leaf")
                    return
        self.fail("no two neighbouring tied pins on one tie net to join")

    def test_trunk_cut_at_a_stub(self):
        # The trunk is cut either side of pin A's stub, so that A's stub alone
        # joins the pins beyond it to the tie cell
        for net_name in sorted(self.checker.tie_graphs):
            nodes, neighbours, _ = self.checker.tie_graphs[net_name]
            tied = self.tied_pins(net_name)
            for target in sorted(tied, key=lambda pin: pin["x"]):
                wires = [index for index in target["stub"] if nodes[index]["kind"] == "wire"]
                trunk = [other for index in wires for other in neighbours[index] if nodes[other]["trunk"]]
                if len(set(trunk)) != 1:
                    continue
                trunk_node = nodes[trunk[0]]
                rect = trunk_node["shapes"][0][1]
                x = target["x"]
                if not rect[0] + 1000 < x < rect[2] - 1000:
                    continue
                beyond = [pin for pin in tied if pin is not target and pin["x"] > x]
                before = [pin for pin in tied if pin["x"] < x]
                if not beyond or not before:
                    continue
                net = self.design.nets[net_name]
                centre = whole((rect[1] + rect[3]) / 2)
                half = (rect[3] - rect[1]) / 2
                left = self.wire(net, "Metal2", whole(rect[0] + half), centre, whole(x - 50 - half), centre)
                right = self.wire(net, "Metal2", whole(x + 50 + half), centre, whole(rect[2] - half), centre)
                elements = self.elements_without(net_name, {trunk[0]}) + [left, right]
                text = self.rebuilt(self.text, net_name, elements=elements)
                component, pin = target["key"]
                self.assert_fault(self.check_copy(text), "leaf", f"{component}/{pin} on {net_name} is not a leaf")
                return
        self.fail("no tied pin whose stub meets a trunk between other stubs")

    # Inputs of the check itself

    def test_unparsed_plan_line(self):
        folder = tempfile.mkdtemp(prefix="plan_", dir=scratch())
        plan = os.path.join(folder, "plan.txt")
        try:
            with open(self.options.plan, encoding="utf-8") as source, open(plan, "w", encoding="utf-8") as handle:
                handle.write(source.read() + "sites 10 10 A clk\n")
            code, _, output = run_check(self.arguments(self.options.def_file, plan=plan))
        finally:
            os.unlink(plan)
            os.rmdir(folder)
        self.assertNotEqual(code, 0, output)
        self.assertIn("is not a kind or site line", output)

    def test_missing_def(self):
        code, _, output = run_check(self.arguments(os.path.join(scratch(), "no_such.def")))
        self.assertNotEqual(code, 0, output)
        self.assertIn("spares: FAIL DEF", output)


# Runner for make: every test must run and pass, and a skip counts as a failure
def main():
    expected = unittest.defaultTestLoader.getTestCaseNames(DamagedSpares)
    suite = unittest.defaultTestLoader.loadTestsFromTestCase(DamagedSpares)
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=2).run(suite)
    # A class set-up error stands for no test of its own, so tests are counted by name
    missed = {test.id() for test, _ in result.failures + result.errors + result.skipped if isinstance(test, unittest.TestCase)}
    missed |= {test.id() for test in result.unexpectedSuccesses}
    passed = result.testsRun - len(missed)
    print(f"{passed} passed, {len(expected) - passed} failed")
    if not result.wasSuccessful() or result.skipped or passed != len(expected):
        print(f"test_spares: FAIL {passed} of {len(expected)} tests passed")
        return 1
    print(f"test_spares: PASS all {len(expected)} tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())

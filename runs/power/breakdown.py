#!/usr/bin/env python3
"""Power of a signed-off layout by group, unit and clock gate.

Reads sign-off's per-instance power table (power/instances.tsv), the pin
activity that it was computed with (activity/activity.tcl) and the final
netlist, and writes:

  * power by group: clock network (tree buffers and clock gates),
    registers, combinational logic, macros, leakage;
  * power by unit: each unit's registers and logic, with the tree buffers and
    gates charged to the units of the registers below them (a buffer that
    feeds several units is split by register count);
  * every clock gate: its unit, the registers below it, the fraction of
    clock edges it passes on the workload, its power and that of its subtree;
  * per unit: registers on the free-running tree against registers behind
    a gate, and the power of each kind.

Usage: breakdown.py --signoff build/signoff/picb --netlist build/picb/layout/final.v --out DIR
"""
import argparse, collections, csv, re, sys

INST = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name

def unit_of(inst):
    if inst.startswith('spare_'):
        return 'spares'
    if '/' in inst:
        return inst.split('/')[0]
    return None

def load(signoff, netlist, clock='clk'):
    power = {}
    cells = {}
    with open(f'{signoff}/power/instances.tsv') as f:
        for r in csv.DictReader(f, delimiter='\t'):
            power[r['instance']] = (float(r['internal_w']) * 1e3, float(r['switching_w']) * 1e3,
                                    float(r['leakage_w']) * 1e3, float(r['total_w']) * 1e3)
            cells[r['instance']] = r['cell']
    if not power:
        sys.exit('breakdown: no instances in the power table')

    act = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(f'{signoff}/activity/activity.tcl') as f:
        for line in f:
            m = pat.match(line)
            if m:
                act[m.group(1).replace('\\', '')] = float(m.group(2))
    if clock not in act:
        sys.exit(f'breakdown: no activity for the clock port {clock}')
    clock_rate = act[clock]

    text = open(netlist).read()
    driver = {}          # net -> (inst, pin)
    loads = collections.defaultdict(list)
    pins_of = {}
    for m in INST.finditer(text):
        cell, inst, body = m.group(1), clean(m.group(2)), m.group(3)
        pins = {p: clean(n) for p, n in PIN.findall(body + ' ')}
        pins_of[inst] = pins
        for p, n in pins.items():
            if p in ('Q', 'X', 'Y', 'GCLK', 'Q_N', 'L_HI', 'L_LO') or (cell.startswith('RM_') and p.startswith('A_DOUT')):
                driver[n] = (inst, p)
            else:
                loads[n].append((inst, p))
    missing = [i for i in power if i not in pins_of and not cells[i].startswith(('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna'))]
    if missing:
        sys.exit(f'breakdown: {len(missing)} instances of the power table not in the netlist, e.g. {missing[:3]}')

    def is_clock_cell(inst):
        c = cells.get(inst, '')
        return inst.startswith('clkbuf') or c.startswith('sg13g2_slgcp')

    # Registers and macros below each clock-network cell
    seq = [i for i, c in cells.items() if 'dfr' in c or 'dll' in c or c.startswith('RM_')]
    below = collections.defaultdict(list)     # clock cell -> registers under it
    gate_of = {}                               # register -> nearest gate or None
    for r in seq:
        pins = pins_of[r]
        net = pins.get('CLK') or pins.get('A_CLK') or pins.get('GATE_N')
        first_gate = None
        seen = 0
        while net in driver and seen < 64:
            inst, pin = driver[net]
            if not is_clock_cell(inst):
                break
            below[inst].append(r)
            if first_gate is None and cells[inst].startswith('sg13g2_slgcp'):
                first_gate = inst
            net = pins_of[inst].get('CLK') or pins_of[inst].get('A')
            seen += 1
        gate_of[r] = first_gate

    subtree = collections.defaultdict(set)
    for r in seq:
        net = pins_of[r].get('CLK') or pins_of[r].get('A_CLK')
        chain = []
        while net in driver:
            inst, pin = driver[net]
            if not is_clock_cell(inst):
                break
            if cells[inst].startswith('sg13g2_slgcp'):
                subtree[inst].update(chain)
            chain.append(inst)
            net = pins_of[inst].get('CLK') or pins_of[inst].get('A')

    return dict(power=power, cells=cells, act=act, clock_rate=clock_rate, driver=driver, pins_of=pins_of,
                seq=seq, below=below, gate_of=gate_of, subtree=subtree, is_clock_cell=is_clock_cell)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--signoff', required=True)
    ap.add_argument('--netlist', required=True)
    ap.add_argument('--out', required=True)
    ap.add_argument('--clock', default='clk')
    a = ap.parse_args()
    d = load(a.signoff, a.netlist, a.clock)
    power, cells, act, clock_rate = d['power'], d['cells'], d['act'], d['clock_rate']
    pins_of, seq, below, gate_of, subtree = d['pins_of'], d['seq'], d['below'], d['gate_of'], d['subtree']
    is_clock_cell = d['is_clock_cell']

    def unit_key(inst):
        u = unit_of(inst)
        return u if u else 'top'

    group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for inst, (i, s, l, t) in power.items():
        c = cells[inst]
        group['leakage'] += l
        dyn = i + s
        if is_clock_cell(inst):
            kind = 'clock'
        elif 'dfr' in c or 'dll' in c:
            kind = 'sequential'
        elif c.startswith('RM_'):
            kind = 'macro'
        else:
            kind = 'combinational'
        group[kind] += dyn
        if kind == 'clock':
            regs = below.get(inst, [])
            if not regs:
                by_unit['top']['clock'] += t
                continue
            share = collections.Counter(unit_key(r) for r in regs)
            for u, k in share.items():
                by_unit[u]['clock'] += t * k / len(regs)
        else:
            by_unit[unit_key(inst)][kind] += t

    total = sum(p[3] for p in power.values())
    out = open(f'{a.out}/groups.tsv', 'w')
    out.write('group\tmw\n')
    for k in ('clock', 'sequential', 'combinational', 'macro', 'leakage'):
        out.write(f'{k}\t{group[k]:.3f}\n')
    out.write(f'total\t{total:.3f}\n')
    out.close()

    # Registers: free-running or gated, and their power
    reg_stats = collections.defaultdict(lambda: collections.Counter())
    for r in seq:
        if cells[r].startswith('RM_'):
            continue
        u = unit_key(r)
        g = gate_of[r]
        open_frac = act.get(f"{r.replace('/', '.')}.CLK", 0.0) / clock_rate
        kind = 'free' if g is None else 'gated'
        reg_stats[u][kind] += 1
        reg_stats[u][kind + '_mw'] += power[r][3]
        reg_stats[u]['clocked_edges'] += open_frac

    with open(f'{a.out}/units.tsv', 'w') as f:
        f.write('unit\tclock_mw\tsequential_mw\tcombinational_mw\tmacro_mw\ttotal_mw\tregs_free\tregs_gated\tfree_regs_mw\tgated_regs_mw\tmean_reg_clock_fraction\n')
        rows = []
        for u, c in by_unit.items():
            t = c['clock'] + c['sequential'] + c['combinational'] + c['macro']
            s = reg_stats[u]
            nreg = s['free'] + s['gated']
            rows.append((t, u, c, s, nreg))
        for t, u, c, s, nreg in sorted(rows, reverse=True):
            f.write(f"{u}\t{c['clock']:.3f}\t{c['sequential']:.3f}\t{c['combinational']:.3f}\t{c['macro']:.3f}\t{t:.3f}\t"
                    f"{s['free']}\t{s['gated']}\t{s['free_mw']:.3f}\t{s['gated_mw']:.3f}\t"
                    f"{(s['clocked_edges'] / nreg if nreg else 0):.3f}\n")

    gates = [i for i, c in cells.items() if c.startswith('sg13g2_slgcp') and not i.startswith('spare_')]
    with open(f'{a.out}/gates.tsv', 'w') as f:
        f.write('gate\tunit\tregisters\topen_fraction\tgate_mw\tsubtree_clock_mw\tregisters_mw\n')
        for g in sorted(gates):
            regs = below.get(g, [])
            gclk = pins_of[g].get('GCLK')
            # the gate's output activity against its input's
            frac = act.get(f"{g.replace('/', '.')}.GCLK", 0.0) / clock_rate
            sub = sum(power[c][3] for c in subtree.get(g, ()))
            f.write(f'{g}\t{unit_key(g)}\t{len(regs)}\t{frac:.4f}\t{power[g][3]:.4f}\t{sub:.4f}\t{sum(power[r][3] for r in regs):.4f}\n')
    print(f'breakdown: {len(power)} instances, {total:.3f} mW, {len(gates)} gates, {len(seq)} registers and macros')

if __name__ == '__main__':
    main()

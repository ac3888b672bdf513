#!/usr/bin/env python3
"""Expected saving of each low-power lever, from a signed-off layout's power.

Each register is charged its own power and its share of every tree buffer
above it (a buffer's power split evenly over the registers below it). A lever
moves a set of registers, or of the synthesis's clock gates, from the clock
fraction that sign-off's activity gives them to a planned one; the dynamic
part of their charge scales with that fraction. Written by hand: the sets and
planned fractions below, from the RTL and the workload's block count.

Usage: budget.py --signoff build/signoff/picb --netlist build/picb/layout/final.v [--advance 0.178]
"""
import argparse, re, sys
sys.path.insert(0, __import__('os').path.dirname(__file__))
from breakdown import load


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--signoff', required=True)
    ap.add_argument('--netlist', required=True)
    ap.add_argument('--advance', type=float, required=True,
                    help='fraction of the workload run in which the lanes advance')
    a = ap.parse_args()
    d = load(a.signoff, a.netlist)
    power, cells, act, rate = d['power'], d['cells'], d['act'], d['clock_rate']
    below, driver, pins_of, is_clock = d['below'], d['driver'], d['pins_of'], d['is_clock_cell']

    def fraction(inst, pin):
        return act.get(f"{inst.replace('/', '.')}.{pin}", 0.0) / rate

    def charge(inst, pin):
        """Own dynamic power plus the shares of the tree buffers above, up to the root."""
        own = power[inst][0] + power[inst][1]
        regs = max(1, len(below.get(inst, [])))
        total = own
        net = pins_of[inst].get(pin)
        while net in driver:
            up, _ = driver[net]
            if not is_clock(up):
                break
            total += (power[up][0] + power[up][1]) * regs / max(1, len(below.get(up, [])))
            net = pins_of[up].get('CLK') or pins_of[up].get('A')
        return total

    advance = a.advance
    registers = [r for r in d['seq'] if not cells[r].startswith('RM_')]
    gates = [g for g, c in cells.items() if c.startswith('sg13g2_slgcp') and not g.startswith('spare_')]

    def lever(name, items, planned):
        saved = 0.0
        count = 0
        for inst, pin in items:
            now = fraction(inst, pin)
            if now <= 0.0:
                continue
            new = min(now, planned)
            saved += charge(inst, pin) * (1.0 - new / now)
            count += 1
        return name, count, saved

    def regs(pattern, free_only=False):
        rx = re.compile(pattern)
        return [(r, 'CLK') for r in registers if rx.search(r) and (not free_only or d['gate_of'][r] is None)]

    rows = []
    # 1. Sample-valid gating of the replica lanes: NCO phases and the four stages
    rows.append(lever('replica lanes: NCO phases, stages 1 to 4',
                      regs(r'^gen_lane\[\d\]\.u_lane/(u_carrier_nco/phase|u_code_nco/phase|chip|cosine_signed|sine_signed|'
                           r'partial_|replica_|u_sincos/)'), advance))
    # the window's words: a load, two returns and a shift and return per word crossed
    rows.append(lever('replica lanes: code window words',
                      regs(r'^gen_lane\[\d\]\.u_lane/u_window/(current_word|next_word|current_index)'), 0.01))
    rows.append(lever('combiner: stages 1 to 5',
                      regs(r'^u_combiner/(pair_|quad_|sum_|scaled_|cancel_)'), advance))
    rows.append(lever('canceller: select, subtract, saturate, pack',
                      regs(r'^u_canceller/(select_i|select_q|diff_|sat_index|sat_i|sat_q|pack_addr|pack_word)'), advance))
    rows.append(lever('canceller: residual buffer address and data flops',
                      regs(r'^u_canceller/(res0_addr|res0_din|res1_addr|res1_din)'), advance / 2 + 0.01))
    # 2. Held banks: the estimate receiver's band registers and queue
    rows.append(lever('estimate receiver: band data registers',
                      regs(r'^u_estimate_in/band[12]_data'), 0.01))
    # 3. Gates at the root of their subtrees: the staging banks' and the queue's own gates
    staging = [(g, 'CLK') for g in gates if g.startswith('u_estimate_in/') and
               any(re.search(r'u_estimate_in/(s_|w_)', r) for r in below.get(g, []))]
    rows.append(lever('estimate receiver: root gate over the staging gates', staging, 0.01))
    queue = [(g, 'CLK') for g in gates if g.startswith('u_estimate_in/') and
             any('queue' in r for r in below.get(g, []))]
    rows.append(lever('estimate receiver: root gate over the queue gates', queue, 0.02))

    total = 0.0
    print('lever\titems\tsaving_mw')
    for name, count, saved in rows:
        total += saved
        print(f'{name}\t{count}\t{saved:.3f}')
    print(f'sum\t\t{total:.3f}')


if __name__ == '__main__':
    main()

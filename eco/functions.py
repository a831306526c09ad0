#!/usr/bin/env python3
"""Compares every register's next-state function in two gate netlists.

usage: eco/functions.py ECO_NETLIST REFERENCE_NETLIST

Both netlists are evaluated over the same random register states, SRAM
outputs and inputs, with scan_en and scan_mode low, and the D input of each
register that both contain must agree on every pattern. The flag flops of
metal revision 1 are spare cells, so they are matched with the reference's
reference's registers through the names of their Q nets. This is a quick
screen before sign-off's equivalence proof, not a proof.
"""
import hashlib
import os
import random
import re
import sys

LIBERTY = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib')
PATTERNS = 1 << 14


def liberty_functions(path):
    cells = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = {'outputs': {}, 'inputs': []}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin and match.group(1) == 'input':
            cells[cell]['inputs'].append(pin)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            expression = match.group(1).replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
            expression = re.sub(r'\b([A-Z]\w*)\b', r"p['\1']", expression).strip()
            cells[cell]['outputs'][pin] = compile(expression, cell, 'eval')
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.inputs = []
        text = open(path).read()
        body = text[text.index(');') + 2:]
        for match in re.finditer(r'^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);', body, re.M):
            if match.group(1):
                self.inputs += [f'{match.group(4)}[{bit}]' for bit in range(int(match.group(3)), int(match.group(2)) + 1)]
            else:
                self.inputs.append(match.group(4))
        instance = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
        connection = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')
        for match in instance.finditer(body):
            pins = {pin: net.strip().lstrip('\\') for pin, net in connection.findall(match.group(3))}
            self.instances[match.group(2).lstrip('\\')] = (match.group(1), pins)
        self.renamed = {name: pins['Q'] + '_reg' for name, (cell, pins) in self.instances.items()
                        if name.startswith('spare_') and pins.get('Q')}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            outputs = cells[cell]['outputs'] if cell in cells else {}
            for pin, net in pins.items():
                if pin in outputs or pin in ('L_HI', 'L_LO') or (cell.startswith('RM_') and pin.startswith('A_DOUT')):
                    self.driver[net] = (name, pin)

    @staticmethod
    def sequential(cell):
        return cell.startswith('RM_') or 'sdfrbp' in cell or 'dfrbp' in cell or 'gcp' in cell or 'dll' in cell

    def registers(self):
        return {self.renamed.get(name, name): pins['D'] for name, (cell, pins) in self.instances.items()
                if pins.get('D') and not cell.startswith('RM_') and self.sequential(cell)}

    def evaluate(self, source):
        mask = (1 << PATTERNS) - 1
        values = {port: source(port) for port in self.inputs}
        for net, (name, pin) in self.driver.items():
            cell = self.instances[name][0]
            if self.sequential(cell):
                values[net] = source(f'{self.renamed.get(name, name)}/{pin}')
            elif pin == 'L_HI':
                values[net] = mask
            elif pin == 'L_LO':
                values[net] = 0

        def value(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in self.driver:
                    values[top] = mask if top in ("1'b1", "1'h1") else 0
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                cell, pins = self.instances[name]
                missing = [pins[p] for p in self.cells[cell]['inputs'] if p in pins and pins[p] not in values]
                if missing:
                    stack += missing
                    continue
                p = {i: values.get(pins.get(i), 0) for i in self.cells[cell]['inputs']}
                values[top] = eval(self.cells[cell]['outputs'][pin]) & mask
                stack.pop()
            return values[net]
        return value


def source(key):
    if key in ('scan_en', 'scan_mode'):
        return 0
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    bits = random.Random(seed).getrandbits(PATTERNS)
    # Half the patterns address the first 64 bytes, where the change lies.
    match = re.match(r'u_apb\.access_address\[(\d+)\]_reg/Q$', key)
    if match and int(match.group(1)) >= 6:
        bits &= ~random.Random(1).getrandbits(PATTERNS)
    return bits


def main():
    cells = liberty_functions(LIBERTY)
    eco = Netlist(sys.argv[1], cells)
    reference = Netlist(sys.argv[2], cells)
    eco_registers = eco.registers()
    reference_registers = reference.registers()
    eco_value = eco.evaluate(source)
    reference_value = reference.evaluate(source)
    common = sorted(set(eco_registers) & set(reference_registers))
    missing = sorted(set(reference_registers) - set(eco_registers))
    differing = [name for name in common if eco_value(eco_registers[name]) != reference_value(reference_registers[name])]
    for name in differing:
        print(f'differs: {name}')
    for name in missing:
        print(f'missing: {name}')
    verdict = 'FAIL' if differing or missing or not common else 'PASS'
    print(f'{verdict} functions: {len(common)} registers compared over {PATTERNS} patterns, '
          f'{len(differing)} differ, {len(missing)} of the reference missing, {sys.argv[1]} against {sys.argv[2]}')
    return 1 if verdict == 'FAIL' else 0


if __name__ == '__main__':
    sys.exit(main())

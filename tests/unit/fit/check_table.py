#!/usr/bin/env python3
# ============================================================================
# check_table.py - fitter microprogram and constants against the model
# ============================================================================

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, '..', '..', '..')
sys.path.insert(0, os.path.join(ROOT, 'model'))
import prf_model  # noqa: E402

FLAG_FIELDS = {
    'F_NONE': {},
    'F_NEG_P': {'neg_p': 1},
    'F_NEG_C': {'neg_c': 1},
    'F_SET_FLAG': {'set_f': 1},
    'F_NEG_IF_FLAG': {'dyn': 1},
    'F_NEG_IF_CLEAR': {'dyn': 2},
    'F_ANGLE_INIT': {'zop': 1},
    'F_ANGLE_STEP': {'zop': 2},
    'F_COUNT': {'inc': 1},
    'F_JUMP': {'nxt': 1},
    'F_LOOP': {'nxt': 2},
    'F_END': {'nxt': 3},
}


def parse_number(text):
    text = text.replace('_', '')
    match = re.fullmatch(r"(\d+)?'[sS]?([dhb])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {'d': 10, 'h': 16, 'b': 2}[match.group(2)])
    return int(text)


def main():
    source = open(os.path.join(ROOT, 'rtl', 'prf_fit.sv')).read()
    failures = []

    names = {}
    for name, value in re.findall(r"localparam\s+logic\s+\[\d+:0\]\s+(\w+)\s*=\s*([\w']+);", source):
        names[name] = names[value] if value in names else parse_number(value)

    def value_of(token):
        token = token.strip()
        return names[token] if token in names else parse_number(token)

    # Microprogram
    entries = re.findall(r"7'd(\d+):\s+microcode = (mac|div)\(([^)]*)\);", source)
    if len(entries) != len(prf_model.TABLE):
        failures.append('table has %d entries, model %d' % (len(entries), len(prf_model.TABLE)))
    for address, op, arguments in entries:
        address = int(address)
        fields = [a.strip() for a in arguments.split(',')]
        if op == 'mac':
            dst, a, b, c, flags, target = fields
            rtl = dict(op=1, dst=value_of(dst), a=value_of(a), b=value_of(b), c=value_of(c))
        else:
            a, b, flags, target = fields
            rtl = dict(op=2, dst=0, a=value_of(a), b=value_of(b), c=prf_model.CONSTANT_INDEX['C_ZERO'])
        rtl.update(neg_p=0, neg_c=0, set_f=0, dyn=0, zop=0, inc=0, nxt=0, target=value_of(target))
        for flag in flags.split('|'):
            rtl.update(FLAG_FIELDS[flag.strip()])
        if address >= len(prf_model.TABLE) or rtl != prf_model.TABLE[address]:
            failures.append('entry %d: RTL %s, model %s' % (
                address, rtl, prf_model.TABLE[address] if address < len(prf_model.TABLE) else None))

    # Labels
    for label, address in prf_model.LABELS.items():
        if names.get('L_' + label) != address:
            failures.append('label %s: RTL %s, model %d' % (label, names.get('L_' + label), address))

    # Constants
    words = dict(re.findall(r"(C_\w+)\s*:\s*constant_word = 28'h([0-9a-fA-F]+);", source))
    for name, index in prf_model.CONSTANT_INDEX.items():
        want = prf_model.fp_encode(prf_model.CONSTANTS[index])
        got = int(words.get(name, '0'), 16)
        if names.get(name) != index or got != want:
            failures.append('constant %s: RTL index %s word %07x, model index %d word %07x' % (
                name, names.get(name), got, index, want))
    if names.get('S_QUOT') != prf_model.SRC_QUOTIENT or names.get('S_SHIFT') != prf_model.SRC_SHIFT:
        failures.append('quotient or shift source differs')

    # Registers and their second names
    for register, index in prf_model.REG.items():
        if names.get('R_' + register) != index:
            failures.append('register %s: RTL %s, model %d' % (register, names.get('R_' + register), index))
    for alias, register in prf_model.ALIAS.items():
        if names.get('R_' + alias) != prf_model.REG[register]:
            failures.append('register %s is not %s' % (alias, register))

    # CORDIC angles
    angles = [int(a) for a in re.findall(r"4'd\d+:\s+atan_step = 18'd(\d+);", source)]
    if angles != prf_model.CORDIC_ANGLES:
        failures.append('CORDIC angles: RTL %s, model %s' % (angles, prf_model.CORDIC_ANGLES))

    # Rules
    for name, want in (('STEP_LIMIT', prf_model.STEP_LIMIT), ('WINDOW', prf_model.WINDOW),
                       ('DET_FLOOR_EXP', prf_model.DET_FLOOR_EXP), ('WEAK_EXP_GAP', prf_model.WEAK_EXP_GAP),
                       ('ANGLE_LEAD', prf_model.ANGLE_LEAD)):
        if names.get(name) != want:
            failures.append('%s: RTL %s, model %d' % (name, names.get(name), want))
    offsets = {}
    for jobs, value in re.findall(r"((?:3'd\d,\s*)*3'd\d):\s+job_offset = 15'd(\d+);", source):
        for job in re.findall(r"3'd(\d)", jobs):
            offsets[int(job)] = int(value)
    if [offsets.get(j, 0) for j in range(7)] != list(prf_model.JOB_OFFSET):
        failures.append('job offsets: RTL %s, model %s' % (offsets, prf_model.JOB_OFFSET))

    for failure in failures:
        print(failure)
    if failures:
        print('TABLE FAIL')
        return 1
    print('table check: %d entries, %d constants, labels, registers, angles and rules agree' % (
        len(entries), len(prf_model.CONSTANT_INDEX)))
    return 0


if __name__ == '__main__':
    sys.exit(main())

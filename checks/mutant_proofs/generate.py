#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


class MissingText(Exception):
    pass


def replace(text, old, new, count=1, where=''):
    found = text.count(old)
    if found != count:
        raise MissingText('%s: expected %d of %r, found %d' % (where, count, old, found))
    return text.replace(old, new)


def replace_pattern(text, pattern, new, where=''):
    found = len(re.findall(pattern, text, re.S))
    if found != 1:
        raise MissingText('%s: expected 1 match of %r, found %d' % (where, pattern, found))
    return re.sub(pattern, lambda match: new, text, flags=re.S)


def rename(text, names, suffix):
    for name in names:
        text = re.sub(r'\b%s\b' % name, '%s_%s' % (name, suffix), text)
    return text


# search units: clock gate replaced by an enable on every flop
def clock_enable(text, where, edges):
    text = replace(text, '  input  logic             clk,\n',
                   '  input  logic             clk,\n  input  logic             clk_en,\n', where=where)
    return replace(text, '@(posedge clk', '@(posedge clk iff clk_en', count=edges, where=where)


def load_valid_unreset(realign):
    where = 'acq_realign.sv'
    held = "      product_valid <= 1'b0;\n      load_valid <= 1'b0;\n      load_last <= 1'b0;\n"
    kept = "      product_valid <= 1'b0;\n      load_last <= 1'b0;\n"
    realign = replace(realign, held, kept, count=2, where=where)
    realign = replace(realign, '      load_valid <= product_valid;\n', '', where=where)
    return replace(realign, '  // macro read issued\n',
                   "  always_ff @(posedge clk) begin\n"
                   "    load_valid <= search_start ? 1'b0 : product_valid;\n"
                   "  end\n\n"
                   "  // macro read issued\n", where=where)


def fill_valid_set(fft):
    return replace(fft, "    else if (search_start)\n      fill_valid <= 1'b0;\n",
                   "    else if (search_start)\n      fill_valid <= 1'b1;\n", where='acq_fft.sv')


FILL_START = '  assign fill_start = (phase == WAIT) & sample_strobe & fill_match;\n'


def fill_start_any_phase(control):
    return replace(control, FILL_START, '  assign fill_start = sample_strobe & fill_match;\n',
                   where='acq_control.sv')


def fill_start_unmatched(control):
    return replace(control, FILL_START, '  assign fill_start = (phase == WAIT) & sample_strobe;\n',
                   where='acq_control.sv')


# lane array without rings and shadows, with the values the lane adders take brought out
def lane_array_cut(array, lane):
    where = 'acq_lane_array.sv'
    array = replace(array, 'module acq_lane_array ', 'module lane_array_cut ', where=where)
    array = replace(array, '  output logic        dump_last\n);',
                    '  output logic        dump_last,\n'
                    '  output logic [(LANES+7)/8-1:0]      used,\n'
                    '  output logic [(LANES+7)/8-1:0][20:0] used_group,\n'
                    '  output logic [LANES-1:0]            used_chip\n);', where=where)
    for gate, enable in (('delay', 'sample_root_valid'), ('ring', 'pair_enable'),
                         ('shadow', 'capture | dump_valid')):
        array = replace_pattern(array, r'    acq_clock_gate u_%s_gate \(\n.*?\n    \);\n' % gate,
                                '    assign group_%s_en[g] = %s;\n' % (gate, enable), where=where)
        array = replace(array, '  logic [GROUPS-1:0]       group_%s_clk;\n' % gate,
                        '  logic [GROUPS-1:0]       group_%s_en;\n' % gate, where=where)
    array = replace(array,
                    '    acq_lane u_lane (\n'
                    '      .delay_clk    (group_delay_clk[G]),\n'
                    '      .ring_clk     (group_ring_clk[G]),\n'
                    '      .shadow_clk   (group_shadow_clk[G]),\n',
                    '    lane_cut u_lane (\n'
                    '      .clk          (clk),\n'
                    '      .delay_en     (group_delay_en[G]),\n'
                    '      .chip_out     (used_chip[l]),\n', where=where)
    array = replace(array, '    assign group_capture[g] = capture;\n',
                    '    assign group_capture[g] = capture;\n'
                    '    assign used[g] = pair_enable | capture;\n'
                    '    assign used_group[g] = {sample_group_first, pair_b, pair_upper, 2\'b00, '
                    'group_operand_i[g], group_operand_q[g]};\n', where=where)
    array = replace(array,
                    '      .shadow_in_i  (shadow_chain_i[l+1]),\n'
                    '      .shadow_in_q  (shadow_chain_q[l+1]),\n'
                    '      .shadow_out_i (shadow_chain_i[l]),\n'
                    '      .shadow_out_q (shadow_chain_q[l])\n',
                    '      .unused       ()\n', where=where)
    array = replace(array, '  assign dump_i = shadow_chain_i[0];\n  assign dump_q = shadow_chain_q[0];\n',
                    "  assign dump_i = '0;\n  assign dump_q = '0;\n", where=where)

    start = lane.find('  logic [1:0]  tap_a;')
    end = lane.find('  assign addend_i')
    if start < 0 or end < start:
        raise MissingText('acq_lane.sv: delay line not found between tap_a and addend_i')
    delay = replace(lane[start:end], '@(posedge delay_clk)', '@(posedge clk iff delay_en)',
                    where='acq_lane.sv')
    return (array
            + 'module lane_cut (\n'
            '  input  logic        clk,\n'
            '  input  logic        delay_en,\n'
            '  input  logic        pair_first,\n'
            '  input  logic        pair_b,\n'
            '  input  logic        pair_upper,\n'
            '  input  logic        capture,\n'
            '  input  logic [7:0]  operand_i,\n'
            '  input  logic [7:0]  operand_q,\n'
            '  input  logic        replica_in_a,\n'
            '  input  logic        replica_in_b,\n'
            '  output logic        replica_out_a,\n'
            '  output logic        replica_out_b,\n'
            '  output logic        chip_out,\n'
            '  output logic        unused\n'
            ');\n'
            + delay
            + "  assign chip_out = chip;\n  assign unused = 1'b0;\nendmodule\n")


SEARCH_NAMES = ['search_units', 'acq_control', 'acq_realign', 'acq_fft']
ARMING_NAMES = ['arming_units', 'acq_control']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rtl', required=True, type=pathlib.Path)
    parser.add_argument('--out', required=True, type=pathlib.Path)
    args = parser.parse_args()
    here = pathlib.Path(__file__).resolve().parent

    def read(name):
        return (args.rtl / name).read_text()

    control = read('acq_control.sv')
    realign = clock_enable(read('acq_realign.sv'), 'acq_realign.sv', 7)
    fft = read('acq_fft.sv')
    fft_gated = clock_enable(fft, 'acq_fft.sv', 14)
    search_units = (here / 'search_units.sv').read_text()
    arming_units = (here / 'arming_units.sv').read_text()
    realign_unreset = clock_enable(load_valid_unreset(read('acq_realign.sv')), 'acq_realign.sv', 8)
    fft_set = clock_enable(fill_valid_set(fft), 'acq_fft.sv', 14)
    common_arming = (lane_array_cut(read('acq_lane_array.sv'), read('acq_lane.sv'))
                     + read('acq_code.sv') + read('acq_wipeoff.sv'))

    def search(control_text, realign_text, fft_text, suffix):
        return rename(control_text + realign_text + fft_text + search_units, SEARCH_NAMES, suffix)

    def arming(control_text, suffix):
        return rename(control_text + arming_units, ARMING_NAMES, suffix)

    gold_search = search(control, realign, fft_gated, 'gold')
    proofs = {
        'realign_load_valid': ('search_pair.sv', '', gold_search,
                               search(control, realign_unreset, fft_gated, 'mutant')),
        'fft_fill_valid_pins': ('search_pair.sv', '', gold_search,
                                search(control, realign, fft_set, 'mutant')),
        'control_fill_start': ('arming_pair.sv', common_arming, arming(control, 'gold'),
                               arming(fill_start_any_phase(control), 'mutant')),
        'control_fill_unmatched': ('arming_pair.sv', common_arming,
                                   arming(fill_start_unmatched(control), 'gold'),
                                   arming(fill_start_any_phase(control), 'mutant')),
    }
    for name, (miter, common, gold, mutant) in proofs.items():
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / 'common.sv').write_text(common)
        (folder / 'gold.sv').write_text(gold)
        (folder / 'mutant.sv').write_text(mutant)
        (folder / 'miter.sv').write_text((here / miter).read_text())
        print('%s: %s, gold and mutant from %s' % (name, miter, args.rtl))


if __name__ == '__main__':
    try:
        main()
    except (MissingText, OSError) as error:
        sys.exit('generate: %s' % error)

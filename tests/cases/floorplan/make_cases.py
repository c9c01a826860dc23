#!/usr/bin/env python3
# one statement a line, so that the test can break a copy with sed
import os
import sys

SITE_W = 54
ROW_H = 270


def rows(lines, x0, y0, count, width_for):
    for index in range(count):
        y = y0 + index * ROW_H
        sites = width_for(y)
        orient = 'N' if index % 2 == 0 else 'FS'
        lines.append(f'ROW row_{index} asap7sc7p5t {x0} {y} {orient} DO {sites} BY 1 STEP {SITE_W} 0 ;')


def pin(name, layer, x, y, direction, box):
    return (f'    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL '
            f'+ PORT + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) + PLACED ( {x} {y} ) N ;')


def south(name, x, direction):
    return pin(name, 'M5', x, 42, direction, (-12, -42, 12, 42))


def west(name, y, direction):
    return pin(name, 'M4', 42, y, direction, (-42, -12, 42, 12))


def east(name, y, direction, die_x):
    return pin(name, 'M4', die_x - 42, y, direction, (-42, -12, 42, 12))


def net(name, terms, extra=''):
    joined = ' '.join(f'( {comp} {term} )' for comp, term in terms)
    return f'    - {name} {joined} + USE SIGNAL{extra} ;'


def section(lines, name, items):
    lines.append(f'{name} {len(items)} ;')
    lines.extend(items)
    lines.append(f'END {name}')


def partition():
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN cpr_partition ;',
             'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 24000 40000 ) ;']
    rows(lines, 1080, 1080, 140, lambda y: 404)
    components = ['    - u_ram fakeregfile_128x64 + FIXED ( 14536 1620 ) N ;',
                  '    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 3510 ) N ;',
                  '    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 3510 ) N ;',
                  '    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;']
    flops = []
    for chain in range(4):
        for stage in range(2):
            name = f'ff_{chain}_{stage}'
            flops.append(name)
            components.append(f'    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {2000 + 1620 * stage} {1350 + 540 * chain} ) N ;')
    components.append('    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 6000 3510 ) N ;')
    pins = [south('nb_prev_res_i[0]', 1500, 'INPUT'), south('nb_prev_res_o[0]', 2000, 'OUTPUT'),
            south('clk_core', 4000, 'INPUT'), south('rst_core_n', 4500, 'INPUT'), south('scan_en', 5000, 'INPUT')]
    pins += [south(f'scan_in[{k}]', 5500 + 500 * k, 'INPUT') for k in range(4)]
    pins += [south(f'scan_out[{k}]', 8000 + 500 * k, 'OUTPUT') for k in range(4)]
    pins += [south('smp_i[0]', 10500, 'INPUT'), south('res_i[0]', 11000, 'OUTPUT'),
             south('nb_next_res_o[0]', 21000, 'OUTPUT'), south('nb_next_res_i[0]', 22000, 'INPUT'),
             '    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT '
             '+ LAYER M5 ( -60 0 ) ( 60 37800 ) + FIXED ( 5000 1080 ) N ;']
    nets = [net('clk_core', [('PIN', 'clk_core'), ('clock_buffer', 'A')]),
            net('clk_leaf', [('clock_buffer', 'Y')] + [(flop, 'CLK') for flop in flops]),
            net('scan_en', [('PIN', 'scan_en'), ('enable_buffer', 'A')]),
            net('scan_en_leaf', [('enable_buffer', 'Y')] + [(flop, 'SE') for flop in flops])]
    for chain in range(4):
        nets.append(net(f'scan_in[{chain}]', [('PIN', f'scan_in[{chain}]'), (f'ff_{chain}_0', 'SI')]))
        routing = ' + ROUTED M2 ( 2000 1485 ) ( 3620 * ) VIA23 NEW M3 ( 3620 1485 ) ( 3620 1800 )' if chain == 0 else ''
        nets.append(net(f'chain_{chain}', [(f'ff_{chain}_0', 'QN'), (f'ff_{chain}_1', 'SI')], routing))
    nets.append(net('scan_out[0]', [('ff_0_1', 'QN'), ('PIN', 'scan_out[0]')]))
    nets.append(net('tail_1', [('ff_1_1', 'QN'), ('out_buffer', 'A')]))
    nets.append(net('scan_out[1]', [('out_buffer', 'Y'), ('PIN', 'scan_out[1]')]))
    for chain in (2, 3):
        nets.append(net(f'scan_out[{chain}]', [(f'ff_{chain}_1', 'QN'), ('PIN', f'scan_out[{chain}]')]))
    special = ['    - VDD ( * VDD ) + USE POWER',
               '      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 22896 1080 )',
               '      NEW M5 120 + SHAPE STRIPE ( 5000 1080 ) ( 5000 38880 ) ;',
               '    - VSS ( * VSS ) + USE GROUND',
               '      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 22896 1350 ) ;']
    section(lines, 'COMPONENTS', components)
    section(lines, 'PINS', pins)
    section(lines, 'SPECIALNETS', special)
    section(lines, 'NETS', nets)
    lines.append('END DESIGN')
    return lines


def partition_lef():
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', 'MACRO cpr_partition', '  CLASS BLOCK ;',
             '  ORIGIN 0 0 ;', '  SIZE 25 BY 20 ;']
    names = [('clk_core', 'INPUT'), ('scan_en', 'INPUT')] + \
        [(f'scan_in[{k}]', 'INPUT') for k in range(4)] + [(f'scan_out[{k}]', 'OUTPUT') for k in range(4)]
    for index, (name, direction) in enumerate(names):
        x = 1 + index
        lines += [f'  PIN {name}', f'    DIRECTION {direction} ;', '    USE SIGNAL ;', '    PORT',
                  '      LAYER M4 ;', f'        RECT {x} 0 {x + 0.024} 0.1 ;', '    END', f'  END {name}']
    lines += ['END cpr_partition', 'END LIBRARY']
    return lines


def top():
    die_x, die_y = 200000, 100000
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN cpr_top ;',
             'UNITS DISTANCE MICRONS 1000 ;', f'DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;']
    rows(lines, 1080, 1080, 362, lambda y: 2757 if y + ROW_H > 66600 else 3663)
    columns = [4000, 41000, 78000, 115000]
    components = []
    placement = {0: (0, 'N'), 1: (1, 'N'), 2: (1, 'S'), 3: (0, 'S'), 4: (2, 'N'), 5: (3, 'N'), 6: (3, 'S'), 7: (2, 'S')}
    for index, (column, orient) in placement.items():
        y = 62000 if orient == 'N' else 30000
        components.append(f'    - u_part_{index} cpr_partition + FIXED ( {columns[column]} {y} ) {orient} ;')
    for chain in range(4):
        components.append(f'    - head_{chain} SDFHx1_ASAP7_75t_R + PLACED ( {20000 + 2000 * chain} 10260 ) N ;')
    components += ['    - fabric_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 10260 ) N ;',
                   '    - fabric_1 SDFHx1_ASAP7_75t_R + PLACED ( 42000 10260 ) N ;',
                   '    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 44000 10260 ) N ;']
    pins = [west('in_valid', 50000, 'INPUT'), west('in_x_i[0]', 51000, 'INPUT'),
            east('out_valid', 30000, 'OUTPUT', die_x), east('out_x_i[0]', 31000, 'OUTPUT', die_x),
            south('ahb_hsel', 20000, 'INPUT'), south('ahb_hrdata[0]', 21000, 'OUTPUT'),
            south('clk_core', 30000, 'INPUT'), south('clk_fabric', 31000, 'INPUT'),
            south('rst_core_n', 32000, 'INPUT'), south('rst_fabric_n', 33000, 'INPUT'),
            south('scan_en', 34000, 'INPUT')]
    pins += [south(f'scan_in[{k}]', 35000 + 500 * k, 'INPUT') for k in range(5)]
    pins += [south(f'scan_out[{k}]', 40000 + 500 * k, 'OUTPUT') for k in range(5)]
    parts = [f'u_part_{index}' for index in range(8)]
    heads = [f'head_{chain}' for chain in range(4)]
    nets = [net('clk_core', [('PIN', 'clk_core')] + [(head, 'CLK') for head in heads] +
                [(part, 'clk_core') for part in parts]),
            net('clk_fabric', [('PIN', 'clk_fabric'), ('fabric_0', 'CLK'), ('u_gate', 'CLK')]),
            net('gated_clk', [('u_gate', 'GCLK'), ('fabric_1', 'CLK')]),
            net('scan_en', [('PIN', 'scan_en')] + [(head, 'SE') for head in heads] +
                [('fabric_0', 'SE'), ('fabric_1', 'SE'), ('u_gate', 'SE')] + [(part, 'scan_en') for part in parts])]
    for chain in range(4):
        nets.append(net(f'scan_in[{chain}]', [('PIN', f'scan_in[{chain}]'), (f'head_{chain}', 'SI')]))
        nets.append(net(f'link_{chain}_0', [(f'head_{chain}', 'QN'), ('u_part_0', f'scan_in[{chain}]')],
                        ' + ROUTED M7 ( 20000 12000 ) ( 20000 40000 )' if chain == 0 else ''))
        for index in range(1, 8):
            nets.append(net(f'link_{chain}_{index}', [(f'u_part_{index - 1}', f'scan_out[{chain}]'),
                                                      (f'u_part_{index}', f'scan_in[{chain}]')]))
        nets.append(net(f'scan_out[{chain}]', [('u_part_7', f'scan_out[{chain}]'), ('PIN', f'scan_out[{chain}]')]))
    nets += [net('scan_in[4]', [('PIN', 'scan_in[4]'), ('fabric_0', 'SI')]),
             net('fabric_link', [('fabric_0', 'QN'), ('fabric_1', 'SI')]),
             net('scan_out[4]', [('fabric_1', 'QN'), ('PIN', 'scan_out[4]')])]
    blockages = ['    - PLACEMENT RECT ( 150000 66600 ) ( 200000 100000 ) ;']
    blockages += [f'    - LAYER M{level} RECT ( 150000 66600 ) ( 200000 100000 ) ;' for level in range(1, 8)]
    special = ['    - VDD ( * VDD ) + USE POWER',
               '      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 198882 1080 )',
               '      NEW M8 1600 + SHAPE STRIPE ( 1000 90000 ) ( 199000 90000 )',
               '      NEW M9 1600 + SHAPE STRIPE ( 180000 1000 ) ( 180000 99000 )',
               '      NEW M8 1600 ( 180000 90000 ) VIA89 DO 2 BY 2 STEP 400 400 ;',
               '    - VSS ( * VSS ) + USE GROUND',
               '      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 198882 1350 ) ;']
    section(lines, 'COMPONENTS', components)
    section(lines, 'PINS', pins)
    section(lines, 'BLOCKAGES', blockages)
    section(lines, 'SPECIALNETS', special)
    section(lines, 'NETS', nets)
    lines.append('END DESIGN')
    return lines


def main():
    folder = sys.argv[1]
    files = {
        'partition.def': partition(),
        'top.def': top(),
        'cpr_partition.lef': partition_lef(),
        'partition.mk': ['export MAX_ROUTING_LAYER = M5', 'export CORE_UTILIZATION = 64'],
        'top.mk': ['export MAX_ROUTING_LAYER = M7'],
    }
    for name, lines in files.items():
        with open(os.path.join(folder, name), 'w') as out:
            out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()

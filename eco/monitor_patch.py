"""Writes the patch table of release 1.5 (eco/monitor_patch.csv) from the plan of the change."""

import collections
import csv

FLOP = 'SDFHx1_ASAP7_75t_R'
NAND = 'NAND2x1_ASAP7_75t_R'
NOR = 'NOR2x1_ASAP7_75t_R'
INV = 'INVx1_ASAP7_75t_R'
OAI = 'OAI21x1_ASAP7_75t_R'
AOI = 'AOI21x1_ASAP7_75t_R'
BUF = 'BUFx2_ASAP7_75t_R'
XOR = 'XOR2x2_ASAP7_75t_R'

# NETS OF RELEASE 1.4
WRITE_SELECT = '_045158_'      # write_decode & select_control, 0 in reset
RESET = 'net25812'             # rst, a branch of the reset synchronizer's buffer tree
SELECT_N = '_044125_'          # !select_control
ACTIVE = 'net29470'
ACTIVE_N = 'net29469'
WRITE_DATA = {0: '_020546_', 1: '_020547_', 2: '_020548_', 3: '_020549_'}   # command_wdata[2 + pipe]

# MONITOR FLOPS
# Each pipe's flop, its clock leaf, the form of its hold term, and the two
# flops of that leaf between which it joins a scan chain, with the first's
# output net and the second's scan enable net.
FLOPS = {
    0: ('spare_c50', 'flop0', 'clknet_leaf_0__014530_', 'aoi',
        'u_regs.read_data[1]$_DFFE_PP_', '_000034_', 'u_regs.read_data[8]$_DFFE_PP_', 'net31327'),
    1: ('spare_c50', 'flop1', 'clknet_leaf_0__014530_', 'oai',
        'u_regs.read_data[0]$_DFFE_PP_', '_000033_', 'u_regs.read_data[13]$_DFFE_PP_', 'net30032'),
    2: ('spare_c14', 'flop0', 'clknet_leaf_0__014530_', 'aoi',
        'u_regs.read_data[16]$_DFFE_PP_', '_000049_', 'u_regs.read_data[9]$_DFFE_PP_', 'net27734'),
    3: ('spare_c38', 'flop0', 'clknet_leaf_3__014530_', 'aoi',
        'u_regs.read_data[29]$_DFFE_PP_', '_000062_', 'u_regs.read_data[31]$_DFFE_PP_', 'net30046'),
}

# DRIVERS NORTH
# Each bit runs north as !monitor, through the cluster's buffer or through
# its XOR, whose other input stays on the cluster's tie-low net. Pipes 1 and
# 2 invert it again at the decision stage.
NORTH = {0: ('spare_c50', 'buffer'), 1: ('spare_c50', 'xor'), 2: ('spare_c14', 'xor'), 3: ('spare_c38', 'buffer')}

# READ-BACK TERMS
# An AND term of the read multiplexer's product for !read_value[2 + pipe],
# which is 1 whenever CONTROL is read, and the gate input that it feeds.
READ_TERMS = {
    0: ('spare_c14', '0', '_051236_', '_113569_', 'AND3x1_ASAP7_75t_R', 'B'),
    1: ('spare_c14', '1', '_055278_', '_111859_', 'AND3x1_ASAP7_75t_R', 'C'),
    2: ('spare_c09', '0', '_051255_', '_113573_', 'AND3x1_ASAP7_75t_R', 'B'),
    3: ('spare_c16', '0', '_061279_', '_113577_', 'AND3x1_ASAP7_75t_R', 'C'),
}

# FORWARD TERMS
# The forward flop's input gate of each pipe and the pin that takes MONITOR
FORWARD = {
    0: ('nand0', '_105206_', 'OA21x2_ASAP7_75t_R', 'A1'),
    1: ('nor0', '_097967_', 'AOI21x1_ASAP7_75t_R', 'A2'),
    2: ('nor1', '_098010_', 'AOI21x1_ASAP7_75t_R', 'A2'),
    3: ('nand1', '_098431_', 'OA21x2_ASAP7_75t_R', 'A1'),
}

rows = []


def add(instance, master, cluster, pin, net, signal):
    rows.append((instance, master, cluster, pin, net, signal))


# FLOPS AND HOLD TERMS
for pipe, (cluster, flop, leaf, form, first, first_net, second, second_enable) in FLOPS.items():
    bit = pipe + 2
    flop = f'{cluster}_{flop}'
    add(flop, FLOP, cluster, 'CLK', leaf, f'configuration clock gate, leaf {leaf.split("_")[2]}')
    add(flop, FLOP, cluster, 'D', f'monitor_next_{pipe}', f'monitor[{pipe}] next')
    add(flop, FLOP, cluster, 'SI', first_net, f'scan chain after {first}')
    add(flop, FLOP, cluster, 'SE', second_enable, 'scan_en')
    add(flop, FLOP, cluster, 'QN', f'monitor_n_{pipe}', f'!monitor[{pipe}]')
    if form == 'aoi':
        add(f'{cluster}_nor0', NOR, cluster, 'A', WRITE_SELECT, 'write_decode & select_control')
        add(f'{cluster}_nor0', NOR, cluster, 'B', f'monitor_n_{pipe}', f'!monitor[{pipe}]')
        add(f'{cluster}_nor0', NOR, cluster, 'Y', f'monitor_hold_{pipe}',
            f'!(write_decode & select_control) & monitor[{pipe}]')
        add(f'{cluster}_aoi0', AOI, cluster, 'A1', WRITE_SELECT, 'write_decode & select_control')
        add(f'{cluster}_aoi0', AOI, cluster, 'A2', WRITE_DATA[pipe], f'command_wdata[{bit}]')
        add(f'{cluster}_aoi0', AOI, cluster, 'B', f'monitor_hold_{pipe}',
            f'!(write_decode & select_control) & monitor[{pipe}]')
        add(f'{cluster}_aoi0', AOI, cluster, 'Y', f'monitor_load_n_{pipe}', f'!(monitor[{pipe}] next) without reset')
        add(f'{cluster}_nor1', NOR, cluster, 'A', RESET, 'rst')
        add(f'{cluster}_nor1', NOR, cluster, 'B', f'monitor_load_n_{pipe}', f'!(monitor[{pipe}] next) without reset')
        add(f'{cluster}_nor1', NOR, cluster, 'Y', f'monitor_next_{pipe}', f'monitor[{pipe}] next')
    else:
        add(f'{cluster}_nor2', NOR, cluster, 'A', WRITE_SELECT, 'write_decode & select_control')
        add(f'{cluster}_nor2', NOR, cluster, 'B', RESET, 'rst')
        add(f'{cluster}_nor2', NOR, cluster, 'Y', f'monitor_keep_{pipe}', '!(write_decode & select_control | rst)')
        add(f'{cluster}_inv0', INV, cluster, 'A', f'monitor_keep_{pipe}', '!(write_decode & select_control | rst)')
        add(f'{cluster}_inv0', INV, cluster, 'Y', f'monitor_set_{pipe}', 'write_decode & select_control | rst')
        add(f'{cluster}_nand0', NAND, cluster, 'A', WRITE_SELECT, 'write_decode & select_control')
        add(f'{cluster}_nand0', NAND, cluster, 'B', WRITE_DATA[pipe], f'command_wdata[{bit}]')
        add(f'{cluster}_nand0', NAND, cluster, 'Y', f'monitor_load_n_{pipe}',
            f'!(write_decode & select_control & command_wdata[{bit}])')
        add(f'{cluster}_oai0', OAI, cluster, 'A1', f'monitor_set_{pipe}', 'write_decode & select_control | rst')
        add(f'{cluster}_oai0', OAI, cluster, 'A2', f'monitor_n_{pipe}', f'!monitor[{pipe}]')
        add(f'{cluster}_oai0', OAI, cluster, 'B', f'monitor_load_n_{pipe}',
            f'!(write_decode & select_control & command_wdata[{bit}])')
        add(f'{cluster}_oai0', OAI, cluster, 'Y', f'monitor_next_{pipe}', f'monitor[{pipe}] next')
    add(second, FLOP, '-', 'SI', f'monitor_n_{pipe}', f'scan chain after MONITOR[{pipe}]')

# DRIVERS NORTH
for pipe, (cluster, kind) in NORTH.items():
    if kind == 'buffer':
        add(f'{cluster}_buf0', BUF, cluster, 'A', f'monitor_n_{pipe}', f'!monitor[{pipe}]')
        add(f'{cluster}_buf0', BUF, cluster, 'Y', f'monitor_north_n_{pipe}', f'!monitor[{pipe}] to the decision stage')
    else:
        add(f'{cluster}_xor0', XOR, cluster, 'A', f'monitor_n_{pipe}', f'!monitor[{pipe}]')
        add(f'{cluster}_xor0', XOR, cluster, 'B', f'{cluster}_low', '0')
        add(f'{cluster}_xor0', XOR, cluster, 'Y', f'monitor_north_n_{pipe}', f'!monitor[{pipe}] to the decision stage')

# READ-BACK TERMS
add('spare_c16_buf0', BUF, 'spare_c16', 'A', SELECT_N, '!select_control')
add('spare_c16_buf0', BUF, 'spare_c16', 'Y', 'monitor_select_n', '!select_control to the read-back terms')
for pipe, (cluster, index, term, gate, gate_master, gate_pin) in READ_TERMS.items():
    bit = pipe + 2
    add(f'{cluster}_oai{index}', OAI, cluster, 'A1', 'monitor_select_n', '!select_control')
    add(f'{cluster}_oai{index}', OAI, cluster, 'A2', f'monitor_n_{pipe}', f'!monitor[{pipe}]')
    add(f'{cluster}_oai{index}', OAI, cluster, 'B', term, f'a term of !read_value[{bit}]')
    add(f'{cluster}_oai{index}', OAI, cluster, 'Y', f'monitor_read_n_{pipe}',
        f'!(term & !(select_control & monitor[{pipe}]))')
    add(f'{cluster}_inv{index}', INV, cluster, 'A', f'monitor_read_n_{pipe}',
        f'!(term & !(select_control & monitor[{pipe}]))')
    add(f'{cluster}_inv{index}', INV, cluster, 'Y', f'monitor_read_{pipe}', f'term & !(select_control & monitor[{pipe}])')
    add(gate, gate_master, '-', gate_pin, f'monitor_read_{pipe}', f'the term with MONITOR[{pipe}], of !read_value[{bit}]')

# FORWARD TERMS
cluster = 'spare_c26'
for pipe, (cell, gate, gate_master, gate_pin) in FORWARD.items():
    if cell.startswith('nand'):
        add(f'{cluster}_{cell}', NAND, cluster, 'A', ACTIVE, 'active')
        add(f'{cluster}_{cell}', NAND, cluster, 'B', f'monitor_north_n_{pipe}', f'!monitor[{pipe}]')
        add(f'{cluster}_{cell}', NAND, cluster, 'Y', f'monitor_forward_{pipe}', f'!active | monitor[{pipe}]')
        add(gate, gate_master, '-', gate_pin, f'monitor_forward_{pipe}', f'!active | monitor[{pipe}]')
    else:
        inverter = f'{cluster}_inv{cell[-1]}'
        add(inverter, INV, cluster, 'A', f'monitor_north_n_{pipe}', f'!monitor[{pipe}]')
        add(inverter, INV, cluster, 'Y', f'monitor_north_{pipe}', f'monitor[{pipe}]')
        add(f'{cluster}_{cell}', NOR, cluster, 'A', ACTIVE_N, '!active')
        add(f'{cluster}_{cell}', NOR, cluster, 'B', f'monitor_north_{pipe}', f'monitor[{pipe}]')
        add(f'{cluster}_{cell}', NOR, cluster, 'Y', f'monitor_forward_{pipe}', f'active & !monitor[{pipe}]')
        add(gate, gate_master, '-', gate_pin, f'monitor_forward_{pipe}', f'active & !monitor[{pipe}]')

# TABLE
with open('eco/monitor_patch.csv', 'w', newline='') as stream:
    stream.write('# generated by eco/monitor_patch.py\n')
    writer = csv.writer(stream, lineterminator='\n')
    writer.writerow(['instance', 'master', 'cluster', 'pin', 'net', 'signal'])
    writer.writerows(rows)
spares = sorted({row[0] for row in rows if row[0].startswith('spare_')})
clusters = collections.Counter(name.split('_')[1] for name in spares)
print(f'{len(rows)} pins, {len(spares)} spares: ' + ', '.join(f'{name} {count}' for name, count in sorted(clusters.items())))

# small layouts with spare clusters for the spare check's self-test, written into tests/cases
import copy
import os
import re

os.chdir(os.path.dirname(os.path.abspath(__file__)))

widths = dict(INVx2=216, BUFx2=270, NAND2x1=324, NOR2x1=324, AND2x2=324, OR2x2=324, XOR2x1=648, AOI22x1=540,
              OAI22x1=540, SDFHx1=1350, TIEHIx1=162, TIELOx1=162, INVx1=162, BUFx4f=432, ICGx1=972, HB1xp67=216,
              TAPCELL=108, FILLER=108)
kinds = [('inv0', 'INVx2'), ('inv1', 'INVx2'), ('buf', 'BUFx2'), ('nand2', 'NAND2x1'), ('nor2', 'NOR2x1'),
         ('and2', 'AND2x2'), ('or2', 'OR2x2'), ('flop0', 'SDFHx1'), ('xor2', 'XOR2x1'), ('aoi22', 'AOI22x1'),
         ('oai22', 'OAI22x1'), ('flop1', 'SDFHx1'), ('tiehi', 'TIEHIx1'), ('tielo', 'TIELOx1')]
inputs = dict(INVx2=['A'], BUFx2=['A'], NAND2x1=['A', 'B'], NOR2x1=['A', 'B'], AND2x2=['A', 'B'], OR2x2=['A', 'B'],
              XOR2x1=['A', 'B'], AOI22x1=['A1', 'A2', 'B1', 'B2'], OAI22x1=['A1', 'A2', 'B1', 'B2'])

def row(k):
    return 1080 + 270 * k

class Layout:
    def __init__(self):
        self.cells = {}   # name -> [master, x, y, orient]
        self.pins = {}    # (inst, pin) -> net ; inst None for ports
        self.ports = {}   # name -> direction
    def cell(self, name, master, x, y, vt='R'):
        self.cells[name] = [f'{master}_ASAP7_75t_{vt}', x, y, 'N' if ((y - 1080) // 270) % 2 == 0 else 'FS']
    def connect(self, inst, pin, net):
        self.pins[(inst, pin)] = net
    def disconnect(self, inst, pin):
        self.pins.pop((inst, pin), None)
    def port(self, name, direction):
        self.ports[name] = direction
        self.pins[(None, name)] = name
    def write(self, path, design):
        nets = {}
        for (inst, pin), net in self.pins.items():
            nets.setdefault(net, []).append(f'( PIN {pin} )' if inst is None else f'( {inst} {pin} )')
        lines = ['# written by tests/cases/spare_cases.py', 'VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f'DESIGN {design} ;',
                 'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 60000 20000 ) ;', f'COMPONENTS {len(self.cells)} ;']
        for name, (master, x, y, orient) in self.cells.items():
            lines.append(f'    - {name} {master} + PLACED ( {x} {y} ) {orient} ;')
        lines += ['END COMPONENTS', f'PINS {len(self.ports)} ;']
        for name, direction in self.ports.items():
            lines.append(f'    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;')
        lines += ['END PINS', f'NETS {len(nets)} ;']
        for net, terms in nets.items():
            lines.append(f'    - {net} {" ".join(terms)} ;')
        lines += ['END NETS', 'END DESIGN']
        open(path, 'w').write('\n'.join(lines) + '\n')

def good():
    l = Layout()
    for name, direction in [('clk_mesh', 'INPUT'), ('clk_fabric', 'INPUT'), ('scan_en', 'INPUT'), ('scan_in[0]', 'INPUT'),
                            ('scan_in[15]', 'INPUT'), ('scan_out[0]', 'OUTPUT'), ('scan_out[15]', 'OUTPUT')]:
        l.port(name, direction)
    l.cell('TAP_0', 'TAPCELL', 1080, row(0))
    l.cell('FILLER_0', 'FILLER', 1188, row(0))
    # clocks, scan enable
    l.cell('clkbuf_mesh', 'BUFx4f', 2160, row(36))
    l.connect('clkbuf_mesh', 'A', 'clk_mesh'); l.connect('clkbuf_mesh', 'Y', 'clknet_mesh')
    l.cell('clkbuf_fabric', 'BUFx4f', 2160, row(37))
    l.connect('clkbuf_fabric', 'A', 'clk_fabric'); l.connect('clkbuf_fabric', 'Y', 'clknet_fabric')
    l.cell('u_gate.u_icg', 'ICGx1', 3240, row(36))
    l.connect('u_gate.u_icg', 'CLK', 'clknet_mesh'); l.connect('u_gate.u_icg', 'GCLK', 'clknet_gated')
    l.connect('u_gate.u_icg', 'ENA', 'next_a'); l.connect('u_gate.u_icg', 'SE', 'scan_en_buffered')
    l.cell('input_buffer', 'BUFx2', 2160, row(38))
    l.connect('input_buffer', 'A', 'scan_en'); l.connect('input_buffer', 'Y', 'scan_en_buffered')
    # registers
    for name, x, y, clock, d in [('reg_a', 20000, row(30), 'clknet_mesh', 'next_a'),
                                 ('reg_c', 30000, row(30), 'clknet_gated', 'reg_a_q'),
                                 ('reg_b', 55000, row(55), 'clknet_fabric', 'reg_c_q')]:
        l.cell(name, 'SDFHx1', x, y)
        l.connect(name, 'CLK', clock); l.connect(name, 'D', d); l.connect(name, 'SE', 'scan_en_buffered')
        l.connect(name, 'QN', name + '_q')
    l.cell('logic_0', 'INVx1', 21620, row(30))
    l.connect('logic_0', 'A', 'reg_a_q'); l.connect('logic_0', 'Y', 'next_a')
    # clusters
    for cluster, left, bottom in [('c00', 10000, 33), ('c01', 40000, 33)]:
        low = f'spare_{cluster}_low'
        for index, (kind, master) in enumerate(kinds):
            name = f'spare_{cluster}_{kind}'
            x = left + sum(widths[m] for _, m in kinds[(index // 7) * 7:index])
            l.cell(name, master, x, row(bottom + index // 7), 'L')
            if master in inputs:
                for pin in inputs[master]:
                    l.connect(name, pin, low)
            elif master == 'SDFHx1':
                l.connect(name, 'D', low); l.connect(name, 'SE', 'scan_en_buffered')
                l.connect(name, 'CLK', 'clknet_fabric' if name == 'spare_c01_flop1' else 'clknet_mesh')
            elif master == 'TIELOx1':
                l.connect(name, 'L', low)
    # scan chains 0 and 15, with a hold buffer on one link
    l.cell('hold0', 'HB1xp67', 21000, row(31))
    l.connect('hold0', 'A', 'reg_a_q'); l.connect('hold0', 'Y', 'hold_net0')
    l.cell('scan_out_end_0', 'BUFx2', 45000, row(35))
    l.cell('scan_out_end_15', 'BUFx2', 56000, row(56))
    l.connect('scan_out_end_0', 'Y', 'scan_out[0]'); l.connect('scan_out_end_15', 'Y', 'scan_out[15]')
    chain(l, 'scan_in[0]', ['reg_a', 'spare_c00_flop0', 'spare_c00_flop1', 'reg_c', 'spare_c01_flop0'], 'scan_out_end_0')
    chain(l, 'scan_in[15]', ['reg_b', 'spare_c01_flop1'], 'scan_out_end_15')
    # revision field and its read multiplexer
    for bit in range(8):
        tie = f'u_regs.u_revision.g_bit\\[{bit}\\].u_tie'
        x = 24000 + 540 * bit
        l.cell(tie, 'TIEHIx1' if bit == 0 else 'TIELOx1', x, row(16))
        l.connect(tie, 'H' if bit == 0 else 'L', f'u_regs.id_revision\\[{bit}\\]')
        l.cell(f'spare_revision_{bit}', 'TIELOx1' if bit == 0 else 'TIEHIx1', x + 162, row(16), 'L')
    for index in range(2):
        mux = f'u_regs.read_mux_{index}'
        l.cell(mux, 'AOI22x1', 25000 + 1000 * index, row(17))
        for pin, bit in zip(['A1', 'A2', 'B1', 'B2'], range(4 * index, 4 * index + 4)):
            l.connect(mux, pin, f'u_regs.id_revision\\[{bit}\\]')
        l.connect(mux, 'Y', f'u_regs.read_data_{index}')
    return l

def chain(l, port, flops, end):
    net = port
    for flop in flops:
        if flop == 'spare_c00_flop0':
            net = 'hold_net0'
        l.connect(flop, 'SI', net)
        net = l.pins.get((flop, 'QN')) or f'{flop}_scan'
        l.connect(flop, 'QN', net)
    l.connect(end, 'A', net)

def apply(l, path):
    for line in open(path):
        line = re.sub('#.*', '', line).split()
        if not line:
            continue
        inst, pin = line[1].rsplit('/', 1)
        if line[0] == 'connect':
            l.connect(inst, pin, line[2])
        else:
            l.disconnect(inst, pin)

base = good()
base.write('spare_good.def', 'spare_good')

eco = copy.deepcopy(base)
apply(eco, 'spare_changes.txt')
eco.write('spare_eco.def', 'spare_eco')

bad = copy.deepcopy(base)
del bad.cells['spare_c00_xor2']
for pin in ['A', 'B']:
    bad.disconnect('spare_c00_xor2', pin)
bad.connect('spare_c00_nand2', 'B', 'reg_a_q')
bad.connect('spare_c00_flop1', 'CLK', 'clknet_gated')
# c01's mesh flop off chain 0, its fabric flop moved from chain 15 to chain 0
bad.connect('spare_c01_flop0', 'SI', 'spare_c01_low')
bad.connect('spare_c01_flop1', 'SI', 'reg_c_q')
bad.connect('scan_out_end_0', 'A', 'spare_c01_flop1_scan')
bad.connect('scan_out_end_15', 'A', 'reg_b_q')
bad.cells['spare_revision_3'][1] += 8000
bad.write('spare_bad.def', 'spare_bad')

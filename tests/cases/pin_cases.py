# small pin sections for the pin check's self-test, written into tests/cases
import copy
import os

os.chdir(os.path.dirname(os.path.abspath(__file__)))

width = 337068
reference_height = 56430
lower_height = 50760
track = 48
west_box = (-42, -12, 42, 12)
edge_box = (-12, -42, 12, 42)

north = ['core_cmd_valid', 'core_cmd_ready', 'core_cmd_op[0]', 'core_cmd_op[1]', 'core_req0_addr[0]', 'core_req0_addr[1]',
         'core_note_valid', 'core_note_cause[0]']
l2 = ['l2_req_data[0]', 'l2_req_data[1]', 'l2_req_data[2]', 'l2_req_valid', 'l2_fill_data[0]', 'l2_fill_data[1]',
      'l2_fill_valid']
snoop = ['snp0_addr[0]', 'snp0_addr[1]', 'snp0_valid', 'snp0_rsp_nack', 'snp1_addr[0]', 'snp1_addr[1]', 'snp1_valid',
         'snp1_rsp_nack']
west = ['scan_in[0]', 'scan_out[0]', 'strap_core_id[0]', 'strap_core_id[1]', 'rst_mesh_n', 'clk_mesh', 'clk_fabric',
        'rst_fabric_n', 'ahb_hsel', 'ahb_haddr[0]', 'ahb_haddr[1]', 'scan_en']
outputs = {'core_cmd_ready', 'l2_req_data[0]', 'l2_req_data[1]', 'l2_req_data[2]', 'l2_req_valid', 'snp0_rsp_nack',
           'snp1_rsp_nack', 'scan_out[0]', 'core_note_valid', 'core_note_cause[0]'}


def on_track(value):
    return value - (value - 12) % track


class Layout:
    def __init__(self, height):
        self.height = height
        self.pins = {}   # name -> [layer, box, x, y, orient]

    def spread_west(self):
        step = self.height // (len(west) + 1)
        for index, name in enumerate(west):
            self.pins[name] = ['M4', west_box, 42, on_track(step * (index + 1)), 'N']

    def write(self, path, design, pins_section=True):
        lines = ['# written by tests/cases/pin_cases.py', 'VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 f'DESIGN {design} ;', 'UNITS DISTANCE MICRONS 1000 ;', f'DIEAREA ( 0 0 ) ( {width} {self.height} ) ;']
        if pins_section:
            lines.append(f'PINS {len(self.pins) + 2} ;')
            half = self.height // 2 - 1071
            for supply, use, x in [('VDD', 'POWER', 319580), ('VSS', 'GROUND', 332080)]:
                lines += [f'    - {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use}', '      + PORT',
                          f'        + LAYER M9 ( -800 -{half} ) ( 800 {half} )',
                          f'        + FIXED ( {x} {self.height // 2} ) N ;']
            for name, (layer, box, x, y, orient) in self.pins.items():
                direction = 'OUTPUT' if name in outputs else 'INPUT'
                lines += [f'    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL', '      + PORT',
                          f'        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )',
                          f'        + PLACED ( {x} {y} ) {orient} ;']
            lines.append('END PINS')
        lines.append('END DESIGN')
        open(path, 'w').write('\n'.join(lines) + '\n')


def layout(height):
    result = Layout(height)
    for index, name in enumerate(north):
        result.pins[name] = ['M5', edge_box, 41580 + 960 * index, height - 42, 'N']
    for index, name in enumerate(l2):
        result.pins[name] = ['M5', edge_box, 65484 + 480 * index, 42, 'N']
    for index, name in enumerate(snoop):
        result.pins[name] = ['M5', edge_box, 84300 + 20160 * index, 42, 'N']
    result.spread_west()
    return result


reference = layout(reference_height)
reference.write('pins_reference.def', 'cdu')

good = layout(lower_height)
good.write('pins_good.def', 'cdu')

# one l2 pin a track east
moved = copy.deepcopy(good)
moved.pins['l2_req_data[1]'][2] += track
moved.write('pins_l2_moved.def', 'cdu')

layer = copy.deepcopy(good)
layer.pins['snp0_valid'][0] = 'M7'
layer.write('pins_layer.def', 'cdu')

swapped = copy.deepcopy(good)
swapped.pins['clk_mesh'][3], swapped.pins['clk_fabric'][3] = swapped.pins['clk_fabric'][3], swapped.pins['clk_mesh'][3]
swapped.write('pins_swapped.def', 'cdu')

missing = copy.deepcopy(good)
del missing.pins['core_note_valid']
missing.write('pins_missing.def', 'cdu')

# one north pin left on the old top edge
north_off = copy.deepcopy(good)
north_off.pins['core_cmd_ready'][3] = reference_height - 42
north_off.write('pins_north_off.def', 'cdu')

good.write('pins_no_section.def', 'cdu', pins_section=False)

good.write('pins_garbled.def', 'cdu')
text = open('pins_garbled.def').read().replace('PLACED ( 84300 42 ) N', 'PLACED ( 84300 ) N')
open('pins_garbled.def', 'w').write(text)

"""Tests of the ECO scripts on the small cases in tests/cases."""

import glob
import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, 'tests', 'cases')
sys.path.insert(0, HERE)

import liberty  # noqa: E402
import netlist  # noqa: E402
import simulate  # noqa: E402

KIT = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lib', 'NLDM')
LIBS = [os.path.join(KIT, name) for name in (
    'asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz', 'asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz',
    'asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz', 'asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz',
    'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib')]
SMALL = os.path.join(CASES, 'eco_small')
WORK = tempfile.mkdtemp(prefix='eco_test_')
CACHE = os.path.join(WORK, 'cells.json')


def run(script, *args):
    return subprocess.run([sys.executable, os.path.join(HERE, script), *args],
                          capture_output=True, text=True, cwd=ROOT)


def patch(kind, layout='eco_small/layout.v', place='eco_small/layout.def', extra=(), new='new.v'):
    out = os.path.join(WORK, kind)
    result = run('eco_patch.py', '--final', os.path.join(CASES, layout), '--new', os.path.join(SMALL, new),
                 '--lib', *LIBS, '--lib-cache', CACHE, '--kind', kind, '--tag', 't',
                 '--def', os.path.join(CASES, place), '--hold', 'scan_en=0',
                 '--json', out + '.json', '--tcl', out + '.tcl', *extra)
    return result, out


class Expressions(unittest.TestCase):
    def test_operators(self):
        self.assertEqual(liberty.evaluate('(A * B) + !C', {'A': 1, 'B': 0, 'C': 0}), 1)
        self.assertEqual(liberty.evaluate("A B'", {'A': 1, 'B': 1}), 0)
        self.assertEqual(liberty.evaluate('A ^ B', {'A': 1, 'B': 1}), 0)

    def test_unknown_pin(self):
        with self.assertRaises(liberty.LibertyError):
            liberty.compile_function('A * Z', ['A'])


class Netlists(unittest.TestCase):
    def test_buses_and_escapes(self):
        path = os.path.join(WORK, 'bus.v')
        with open(path, 'w') as handle:
            handle.write('module m (a, y);\n input [1:0] a;\n output y;\n'
                         ' AND2x2_ASAP7_75t_R \\g[0].u  (.A(a[1]), .B(a[0]), .Y(y));\nendmodule\n')
        module = netlist.read(path)
        self.assertEqual(module.port_bits('input'), ['a[1]', 'a[0]'])
        self.assertEqual(module.instances[0].name, 'g[0].u')

    def test_unreadable(self):
        path = os.path.join(WORK, 'bad.v')
        with open(path, 'w') as handle:
            handle.write('module m (a);\n input a;\n AND2x2 u (.A(a) .B(a));\nendmodule\n')
        with self.assertRaises(netlist.NetlistError):
            netlist.read(path)

    def test_layout_matches_itself(self):
        cells = liberty.read_libraries(LIBS, cache=CACHE)
        points = []
        for path in ('layout.v', 'layout.v'):
            design = simulate.Design(netlist.read(os.path.join(SMALL, path)), cells, hold={'scan_en': 0},
                                     ignore_instances=['spare_*'])
            points.append(design.run(rounds=1))
        self.assertEqual({k: v[0] for k, v in points[0].items()}, {k: v[0] for k, v in points[1].items()})


class Patches(unittest.TestCase):
    def test_all_layer(self):
        result, out = patch('all-layer')
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(out + '.json') as handle:
            found = json.load(handle)
        self.assertEqual(found['changed'], ['reg:r1'])
        self.assertEqual(len(found['cells']), 1)
        self.assertEqual(found['reconnect'][0]['instance'], 'r1$_DFF_P_')

    def test_metal_only_reuses_layout_net(self):
        result, out = patch('metal-only')
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(out + '.json') as handle:
            found = json.load(handle)
        self.assertTrue(all(not cell['new'] for cell in found['cells']))
        self.assertEqual(sorted(cell['name'] for cell in found['cells']),
                         ['spare_g00_inv_1', 'spare_g00_nand2_0'])
        self.assertIn('n2', [net for cell in found['cells'] for net in cell['pins'].values()])

    def test_output_port(self):
        for kind in ('all-layer', 'metal-only'):
            result, out = patch(kind, new='new_port.v')
            self.assertEqual(result.returncode, 0, result.stderr)
            with open(out + '.json') as handle:
                found = json.load(handle)
            self.assertIn('port:z', found['changed'])
            self.assertEqual(found['port_moves'][0]['port_net'], 'z')
            drivers = [cell for cell in found['cells'] if cell['pins'].get('Y') == 'z']
            self.assertEqual(len(drivers), 1)

    def test_too_few_spares_fails(self):
        result, _ = patch('metal-only', 'eco_few_spares.v', 'eco_few_spares.def')
        self.assertEqual(result.returncode, 1)
        self.assertIn('not enough spare cells', result.stderr)

    def test_check_only_fails_on_difference(self):
        result, _ = patch('all-layer', extra=['--check-only'])
        self.assertEqual(result.returncode, 1)
        self.assertIn('endpoints differ', result.stderr)

    def test_missing_netlist_fails(self):
        result, _ = patch('all-layer', layout='eco_small/absent.v')
        self.assertEqual(result.returncode, 1)


class Resubstitution(unittest.TestCase):
    CASE = os.path.join(CASES, 'eco_resub')

    def run_case(self, *extra):
        out = os.path.join(WORK, 'resub')
        result = run('eco_patch.py', '--final', os.path.join(self.CASE, 'layout.v'),
                     '--new', os.path.join(self.CASE, 'new.v'), '--lib', *LIBS, '--lib-cache', CACHE,
                     '--kind', 'metal-only', '--tag', 't', '--def', os.path.join(self.CASE, 'layout.def'),
                     '--hold', 'scan_en=0', '--json', out + '.json', '--tcl', out + '.tcl', *extra)
        found = None
        if result.returncode == 0:
            with open(out + '.json') as handle:
                found = json.load(handle)
        return result, found

    def test_pair_term_keeps_old_net(self):
        result, found = self.run_case()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn('or of the old net n2 with and(cn, dn)', result.stdout)
        cells = {cell['name']: cell['pins'] for cell in found['cells']}
        self.assertEqual(sorted(cells), ['spare_g00_aoi21_0', 'spare_g00_inv_1'])
        self.assertEqual(cells['spare_g00_aoi21_0']['B'], 'n2')

    def test_avoided_spares_from_settings(self):
        result, found = self.run_case('--settings', os.path.join(self.CASE, 'avoid.json'))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertNotIn('spare_g00_aoi21_0', [cell['name'] for cell in found['cells']])
        self.assertEqual(found['avoided_spares'], ['spare_g00_aoi21_*'])

    def test_avoid_without_reason_fails(self):
        result, _ = self.run_case('--settings', os.path.join(self.CASE, 'avoid_no_reason.json'))
        self.assertEqual(result.returncode, 1)
        self.assertIn('needs a reason', result.stderr)

    def test_wide_support_proved_in_slices(self):
        cells = liberty.read_libraries(LIBS, cache=CACHE)
        cones = []
        for name in ('and.v', 'and_inverted.v', 'and.v'):
            design = simulate.Design(netlist.read(os.path.join(CASES, 'eco_wide', name)), cells)
            design.run(rounds=1)
            self.assertEqual(bin(design.values['y']).count('1'), 0)
            cones.append(simulate.Cone(design, 'y'))
        self.assertIsNone(simulate.exactly_equal(cones[0], cones[1], limit=20))
        self.assertIs(simulate.exactly_equal(cones[0], cones[1], limit=24), False)
        self.assertIs(simulate.exactly_equal(cones[0], cones[2], limit=24), True)


class Absorb(unittest.TestCase):
    CASE = os.path.join(CASES, 'eco_absorb')

    def run_case(self, *extra):
        out = os.path.join(WORK, 'absorb')
        result = run('eco_patch.py', '--final', os.path.join(self.CASE, 'layout.v'),
                     '--new', os.path.join(self.CASE, 'new.v'), '--lib', *LIBS, '--lib-cache', CACHE,
                     '--kind', 'metal-only', '--tag', 't', '--def', os.path.join(self.CASE, 'layout.def'),
                     '--hold', 'scan_en=0', '--json', out + '.json', '--tcl', out + '.tcl', *extra)
        found = None
        if result.returncode == 0:
            with open(out + '.json') as handle:
                found = json.load(handle)
        return result, found

    def test_term_joins_the_aoi21(self):
        result, found = self.run_case('--settings', os.path.join(self.CASE, 'absorb.json'))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn('taken into g1/B as the OR of c with !e', result.stdout)
        self.assertEqual([(item['instance'], item['pin']) for item in found['reconnect']], [('g1', 'B')])
        self.assertEqual(found['reconnect'][0]['hold_at'], ['r1$_DFF_P_', 'D'])

    def test_without_the_setting_the_endpoint_moves(self):
        result, found = self.run_case()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual([(item['instance'], item['pin']) for item in found['reconnect']], [('r1$_DFF_P_', 'D')])


class Changes(unittest.TestCase):
    RTL = ['rtl/tile/rir_tile.sv', 'rtl/tile/rir_tile_csa.sv']

    def config(self, folder):
        return run('eco_config.py', '--eco', folder, '--design', 'rir_tile', '--rtl', *self.RTL,
                   '--design-json', 'designs/rir_tile.json', '--copy', os.path.join(WORK, 'src'),
                   '--out', os.path.join(WORK, 'change.json'))

    def test_good_folder(self):
        result = self.config('tests/cases/eco_good')
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(os.path.join(WORK, 'change.rtl')) as handle:
            listed = handle.read().split()
        # The level's own list, not every file of its design JSON
        self.assertEqual(sorted(listed), sorted(os.path.join(WORK, 'src', path) for path in self.RTL))
        with open(os.path.join(WORK, 'change.json')) as handle:
            self.assertEqual(json.load(handle)['changed'], ['rtl/tile/rir_tile_csa.sv'])
        with open(os.path.join(WORK, 'design.json')) as handle:
            self.assertTrue(all(path.startswith(os.path.join(WORK, 'src'))
                                for path in json.load(handle)['files']))

    def test_patch_that_does_not_apply_fails(self):
        result = self.config('tests/cases/eco_bad_patch')
        self.assertEqual(result.returncode, 1)
        self.assertIn('does not apply', result.stderr)

    def test_missing_folder_fails(self):
        result = self.config('tests/cases/eco_missing')
        self.assertEqual(result.returncode, 1)
        self.assertIn('no change folder', result.stderr)

    def test_unknown_kind_fails(self):
        result = self.config('tests/cases/eco_bad_kind')
        self.assertEqual(result.returncode, 1)
        self.assertIn('kind must be one of', result.stderr)


PATCHED_DEF = """VERSION 5.8 ;
DESIGN m ;
VIAS 1 ;
    - VIA12_A + VIARULE V ;
END VIAS
NETS 3 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 100 * ) ;
    - b\\[0\\] ( u1 B ) ( u3 Y )
      ( u4 A ) + USE SIGNAL ;
    - c ( u4 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

ROUTED_DEF = """VERSION 5.8 ;
DESIGN m ;
VIAS 2 ;
    - VIA12_A + VIARULE V ;
    - VIA23_B + VIARULE W ;
END VIAS
NETS 3 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL ;
    - b\\[0\\] ( u1 B ) ( u3 Y )
      ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 10 0 ) ( * 50 )
      NEW M2 ( 10 50 ) VIA23_B ;
    - c ( u4 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""


class Splices(unittest.TestCase):
    def splice(self, patched=PATCHED_DEF, routed=ROUTED_DEF, nets=('b\\[0\\]', 'c')):
        paths = {}
        for name, text in (('patched', patched), ('routed', routed),
                           ('layout', ''.join(f'rerouted {net}\n' for net in nets))):
            paths[name] = os.path.join(WORK, f'splice_{name}')
            with open(paths[name], 'w') as handle:
                handle.write(text)
        out = os.path.join(WORK, 'splice_out.def')
        result = run('def_splice.py', '--patched', paths['patched'], '--routed', paths['routed'],
                     '--layout', paths['layout'], '--out', out)
        return result, out

    def test_wiring_and_vias_copied(self):
        result, out = self.splice()
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(out) as handle:
            text = handle.read()
        self.assertIn('VIAS 2 ;', text)
        self.assertIn('- VIA23_B + VIARULE W ;', text)
        self.assertIn('( u4 A ) + USE SIGNAL\n      + ROUTED M3 ( 10 0 ) ( * 50 )', text)
        self.assertIn('+ ROUTED M2 ( 0 0 ) ( 100 * ) ;', text)
        self.assertIn('- c ( u4 Y ) + USE SIGNAL ;', text)

    def test_supply_pins_last(self):
        pins = ('PINS 3 ;\n    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;\n'
                '    - x + NET x + DIRECTION INPUT + USE SIGNAL ;\n'
                '    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;\nEND PINS\n')
        result, out = self.splice(patched=PATCHED_DEF.replace('VIAS 1 ;', pins + 'VIAS 1 ;'))
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(out) as handle:
            text = handle.read()
        self.assertLess(text.index('- x + NET x'), text.index('- VDD + NET VDD'))
        self.assertLess(text.index('- VDD + NET VDD'), text.index('- VSS + NET VSS'))
        self.assertIn('PINS 3 ;', text)

    def test_held_net_fails(self):
        result, _ = self.splice(nets=('a',))
        self.assertEqual(result.returncode, 1)
        self.assertIn('still has wiring', result.stderr)

    def test_missing_net_fails(self):
        result, _ = self.splice(routed=ROUTED_DEF.replace('- c ( u4 Y ) + USE SIGNAL ;\n', ''))
        self.assertEqual(result.returncode, 1)
        self.assertIn('missing from the routed DEF', result.stderr)

    def test_changed_via_fails(self):
        result, _ = self.splice(routed=ROUTED_DEF.replace('VIA12_A + VIARULE V', 'VIA12_A + VIARULE X'))
        self.assertEqual(result.returncode, 1)
        self.assertIn('via VIA12_A differs', result.stderr)


class Reports(unittest.TestCase):
    def test_timing_without_hold_fails(self):
        sys.path.insert(0, HERE)
        import eco_report
        with self.assertRaises(eco_report.ReportError):
            eco_report.read_timing(os.path.join(CASES, 'eco_timing_no_hold.rpt'))


FLOP = os.path.join(CASES, 'eco_flop')


def flop_patch(settings, *extra):
    out = os.path.join(WORK, 'flop_' + settings)
    result = run('eco_patch.py', '--final', os.path.join(FLOP, 'layout.v'), '--new', os.path.join(FLOP, 'new.v'),
                 '--lib', *LIBS, '--lib-cache', CACHE, '--kind', 'metal-only', '--tag', 't',
                 '--def', os.path.join(FLOP, 'layout.def'), '--hold', 'scan_en=0', '--ignore-port', 'scan_out*',
                 '--settings', os.path.join(FLOP, settings + '.json'), '--chains', os.path.join(FLOP, 'chains.txt'),
                 '--chains-out', out + '.chains', '--spares-out', out + '.spares', '--hold-pins', out + '.pins',
                 '--timing-cache', os.path.join(WORK, 'timing.json'), '--json', out + '.json', '--tcl', out + '.tcl',
                 *extra)
    return result, out


class NewRegisters(unittest.TestCase):
    def test_spare_flop_takes_the_register(self):
        result, out = flop_patch('near')
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(out + '.json') as handle:
            found = json.load(handle)
        flop = next(cell for cell in found['cells'] if cell.get('rename'))
        self.assertEqual((flop['name'], flop['rename']), ('spare_g00_flop_0', 's$_DFF_P_'))
        self.assertEqual(flop['pins']['CLK'], 'ckl')
        self.assertEqual((flop['pins']['SI'], flop['pins']['SE']), ('q1', 'scan_en'))
        self.assertIn({'instance': 'r2$_DFF_P_', 'pin': 'SI', 'net': flop['pins']['QN']}, found['reconnect'])
        with open(out + '.spares') as handle:
            self.assertIn('spare_g00_flop_0 flop s$_DFF_P_\n', handle.read())
        with open(out + '.tcl') as handle:
            self.assertIn('{s$_DFF_P_}] \\', handle.read())

    def test_avoided_spare_is_left_alone(self):
        result, out = flop_patch('near', '--avoid', 'spare_g00_flop_0')
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(out + '.json') as handle:
            names = [cell['name'] for cell in json.load(handle)['cells']]
        self.assertIn('spare_g00_flop_1', names)
        self.assertNotIn('spare_g00_flop_0', names)

    def test_chain_list_renumbered(self):
        result, out = flop_patch('near')
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(out + '.chains') as handle:
            lines = [line.split() for line in handle if not line.startswith('#')]
        self.assertEqual(lines, [['0', '0', 'r1$_DFF_P_', 'true'], ['0', '1', 's$_DFF_P_', 'inverted'],
                                 ['0', '2', 'r2$_DFF_P_', 'true']])
        with open(out + '.json') as handle:
            chain = json.load(handle)['scan']['chains']['0']
        self.assertTrue(chain['scan_out_polarity_flips'])

    def test_far_register_gets_repeaters(self):
        result, out = flop_patch('far')
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(out + '.json') as handle:
            found = json.load(handle)
        self.assertEqual(found['registers'][0]['spare'], 'spare_g01_flop_0')
        self.assertTrue(found['repeaters'])
        for item in found['long_nets']:
            self.assertLessEqual(item['slew_ps'], 240.0)

    def test_unreachable_slew_fails(self):
        result, _ = flop_patch('far', '--max-slew', '20', '--slew-limit', '30')
        self.assertEqual(result.returncode, 1)
        self.assertIn('above the limit', result.stderr)

    def test_register_without_place_fails(self):
        result, _ = flop_patch('noplace')
        self.assertEqual(result.returncode, 1)
        self.assertIn('give it a hint', result.stderr)


class HoldReports(unittest.TestCase):
    def test_hold_report_without_count_fails(self):
        import eco_report
        with self.assertRaises(eco_report.ReportError):
            eco_report.read_hold(os.path.join(CASES, 'eco_hold_no_count.txt'))


if __name__ == '__main__':
    missing = [path for path in LIBS if not os.path.isfile(path)]
    if missing:
        print(f'test_eco: Liberty files missing: {missing}', file=sys.stderr)
        sys.exit(1)
    unittest.main(verbosity=2)

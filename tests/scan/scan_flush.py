#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

from liberty import LibertyError, clock_pin, read_cells, scan_flop_inversion, verilog_model
from netlist import Design, NetlistError, full_name, read_netlists

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
SYNC_FIRST_STAGE = re.compile(r'(^|\.)stage1(\[\d+\])?_reg$')
PORT = re.compile(r'\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)')
SHIFT_PERIOD_NS = 10
WALK = 16


class ScanError(Exception):
    pass


def run(command, log, timeout, **options):
    with open(log, 'w') as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, **options)
        except subprocess.TimeoutExpired:
            raise ScanError(f'{command[0]} did not finish in {timeout} s (see {log})')
        except FileNotFoundError:
            raise ScanError(f'{command[0]} is not installed')
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise ScanError(f'{command[0]} failed with status {result.returncode} (see {log}):\n' + ''.join(tail))


def netlist_of(path, build_dir, threads):
    if not os.path.isfile(path):
        raise ScanError(f'{path} does not exist')
    if path.endswith('.v'):
        return path
    if not path.endswith('.odb'):
        raise ScanError(f'{path} is neither a database (.odb) nor a netlist (.v)')
    name = os.path.basename(os.path.dirname(os.path.abspath(path))) + '_' + os.path.basename(path)[:-4]
    netlist = os.path.join(build_dir, name + '.v')
    environment = dict(os.environ, SCAN_ODB=path, SCAN_NETLIST=netlist)
    if os.path.exists(netlist):
        os.remove(netlist)
    run(['openroad', '-no_init', '-threads', str(threads), '-exit',
         os.path.join(REPOSITORY, 'tests', 'scan', 'write_netlist.tcl')],
        os.path.join(build_dir, name + '.log'), 300, env=environment)
    if not os.path.isfile(netlist):
        raise ScanError(f'openroad wrote no netlist for {path}')
    return netlist


def project_models():
    models = {}
    for path in sorted(glob.glob(os.path.join(REPOSITORY, 'tb', 'models', '*.sv'))):
        with open(path) as handle:
            text = handle.read()
        name = re.search(r'\bmodule\s+(\w+)', text).group(1)
        pins = {}
        for direction, msb, lsb, pin in PORT.findall(text):
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                for index in range(int(msb), int(lsb) + step, step):
                    pins[f'{pin}[{index}]'] = direction
            else:
                pins[pin] = direction
        models[name] = (path, pins)
    return models


class Chains:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.clock_cache = {}

    def cell(self, instance):
        return self.cells.get(instance.kind)

    def pin_net(self, module, instance, pin):
        nets = instance.pins.get(pin)
        return module.net(nets[0]) if nets else None

    def fanout(self, path, net):
        """scan inputs and top-level outputs reached from a net through buffers, inverters and hierarchy"""
        reached = []
        pending = [(path, net, 0)]
        seen = set()
        while pending:
            path, net, parity = pending.pop()
            if net is None or (path, net) in seen or net.startswith("1'b"):
                continue
            seen.add((path, net))
            module = self.design.module_at(path)
            for instance, pin in module.loads.get(net, []):
                if instance.kind in self.design.modules:
                    child = self.design.modules[instance.kind]
                    pending.append((path + (instance.name,), child.net(pin), parity))
                    continue
                cell = self.cell(instance)
                if cell is None:
                    continue
                if pin == 'SI' and scan_flop_inversion(cell) is not None:
                    reached.append(('flop', path, instance, parity))
                    continue
                stage = cell.single_stage()
                if stage is not None:
                    output = self.pin_net(module, instance, cell.outputs()[0])
                    pending.append((path, output, parity ^ (stage == 'inverter')))
            for port_bit in module.outputs.get(net, []):
                if path:
                    pending.append((path[:-1], self.design.parent_net(path, port_bit), parity))
                else:
                    reached.append(('port', port_bit, parity))
        return reached

    def clock_of(self, path, instance):
        """(clock port, inverted, clock gates passed) of a flop"""
        module = self.design.module_at(path)
        net = self.pin_net(module, instance, clock_pin(self.cell(instance)))
        if net is None:
            raise ScanError(f'{full_name(path, instance.name)} has no clock')
        return self.clock_root(path, net)

    def clock_root(self, path, net):
        key = (path, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        module = self.design.module_at(path)
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            raise ScanError(f'clock net {full_name(path, net)} has {len(drivers)} drivers')
        instance, pin = drivers[0]
        if instance is None:
            if not path:
                result = (pin, False, ())
            else:
                parent = self.design.parent_net(path, pin)
                if parent is None:
                    raise ScanError(f'clock port {full_name(path, pin)} is not connected')
                result = self.clock_root(path[:-1], parent)
        elif instance.kind in self.design.modules:
            child = self.design.modules[instance.kind]
            result = self.clock_root(path + (instance.name,), child.net(pin))
        else:
            cell = self.cell(instance)
            stage = cell.single_stage() if cell else None
            if stage is not None:
                port, inverted, gates = self.clock_root(path, self.pin_net(module, instance, cell.inputs()[0]))
                result = (port, inverted ^ (stage == 'inverter'), gates)
            elif cell is not None and cell.clock_gate and cell.gate_clock_pin:
                port, inverted, gates = self.clock_root(path, self.pin_net(module, instance, cell.gate_clock_pin))
                result = (port, inverted, gates + (full_name(path, instance.name),))
            else:
                raise ScanError(f'clock net {full_name(path, net)} is driven by {instance.kind} '
                                f'{full_name(path, instance.name)}, not by a buffer, inverter or clock gate')
        self.clock_cache[key] = result
        return result

    def trace(self, index):
        top = self.design.modules[self.design.top]
        path = ()
        net = top.net(f'scan_in[{index}]')
        flops = []
        members = set()
        inverted = 0
        while True:
            reached = self.fanout(path, net)
            flops_reached = [item for item in reached if item[0] == 'flop']
            outputs = [item for item in reached if item[0] == 'port' and item[1].startswith('scan_out[')]
            here = flops[-1]['name'] if flops else f'scan_in[{index}]'
            if len(flops_reached) + len(outputs) > 1:
                ends = [full_name(item[1], item[2].name) + '/SI' if item[0] == 'flop' else item[1]
                        for item in flops_reached + outputs]
                raise ScanError(f'chain {index}: {here} fans out to {", ".join(ends)}')
            if outputs:
                if outputs[0][1] != f'scan_out[{index}]':
                    raise ScanError(f'chain {index}: {here} reaches {outputs[0][1]}')
                if not flops:
                    raise ScanError(f'chain {index}: scan_in[{index}] reaches scan_out[{index}] with no flop')
                inverted ^= outputs[0][2]
                return {'index': index, 'flops': flops, 'inverted': inverted}
            if not flops_reached:
                raise ScanError(f'chain {index}: {here} reaches neither a scan input nor scan_out[{index}]')
            _, path, instance, parity = flops_reached[0]
            name = full_name(path, instance.name)
            if name in members:
                raise ScanError(f'chain {index}: {name} is reached twice, so the chain is a loop')
            members.add(name)
            cell = self.cell(instance)
            inverted ^= parity ^ scan_flop_inversion(cell)
            port, clock_inverted, gates = self.clock_of(path, instance)
            flops.append({'name': name, 'clock': ('~' if clock_inverted else '') + port, 'gates': gates})
            net = self.pin_net(self.design.module_at(path), instance, cell.outputs()[0])
            if net is None:
                raise ScanError(f'chain {index}: output of {name} is not connected')


def read_stitch_report(path):
    """{chain: (flops, first, last)} from the report that the flow's scan stitching writes"""
    if not os.path.isfile(path):
        raise ScanError(f'no stitch report at {path}')
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'(\d+)\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)\s*$', line.replace('\\', ''))
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
    if not chains:
        raise ScanError(f'{path} lists no chain')
    return chains


def stitch_expectations(design, report_files, chain_count):
    """chain lengths and ends as the stitching meant them; partition chains follow the level's own
    chains, partition by partition in order of instance name"""
    expected = read_stitch_report(report_files[0])
    if len(report_files) > 1:
        partition = read_stitch_report(report_files[1])
        top = design.modules[design.top]
        instances = sorted(instance.name for instance in top.instances if instance.kind in design.modules)
        own = chain_count - len(instances) * len(partition)
        if own != len(expected):
            raise ScanError(f'{chain_count} chains do not split into {len(expected)} of the level and '
                            f'{len(partition)} in each of {len(instances)} partitions')
        for number, name in enumerate(instances):
            for chain, (flops, first, last) in partition.items():
                expected[own + number * len(partition) + chain] = (flops, f'{name}/{first}', f'{name}/{last}')
    return expected


def stimulus(chains, cycles, random_bits):
    """one bit sequence per chain: pseudo-random bits, a walking one, a walking zero, then zeros"""
    sequences = []
    for chain in chains:
        generator = random.Random(7919 + chain['index'])
        bits = [generator.getrandbits(1) for _ in range(random_bits)]
        bits += [0] * WALK + [1] + [0] * WALK
        bits += [1] * WALK + [0] + [1] * WALK
        bits += [0] * (cycles - len(bits))
        sequences.append(bits)
    return sequences


def testbench(design, level, chain_count, clocks, cycles, stimulus_file, response_file):
    top = design.modules[design.top]
    connections = []
    for name in top.port_order:
        direction = top.directions[name]
        wide = name in top.ranges
        if name in ('scan_in', 'scan_out'):
            connections.append(f'.{name}({name})')
        elif direction != 'input':
            connections.append(f'.{name}()')
        elif name in clocks:
            connections.append(f'.{name}(clock)')
        elif name == 'scan_en':
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)" if wide else f".{name}(1'b0)")
    ports = ',\n    '.join(connections)
    return f'''`timescale 1ns / 1ps
module scan_tb;
  localparam int CYCLES = {cycles};
  logic clock;
  logic [{chain_count - 1}:0] scan_in;
  wire [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] stimulus [CYCLES];
  integer response;

  {level} dut (
    {ports}
  );

  // scan_in moves while every clock is low and scan_out is sampled just before the rising edge
  initial begin
    $readmemb("{stimulus_file}", stimulus);
    response = $fopen("{response_file}", "w");
    clock = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{SHIFT_PERIOD_NS // 2 - 1};
      $fwrite(response, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #{SHIFT_PERIOD_NS // 2} clock = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
'''


def simulate(simulator, build_dir, sources, threads):
    if simulator == 'verilator':
        objects = os.path.join(build_dir, 'obj')
        shutil.rmtree(objects, ignore_errors=True)
        # the netlists become tens of MB of C++, which build three times faster at -O0, and the
        # run itself takes under a second; the clock tree's dummy loads leave their outputs open
        run(['verilator', '--binary', '--timing', '--top-module', 'scan_tb', '--Mdir', objects,
             '--timescale', '1ns/1ps', '-Wno-PINMISSING', '-j', str(threads), '--build-jobs', str(threads),
             '-CFLAGS', '-O0'] + sources,
            os.path.join(build_dir, 'build.log'), 1200)
        run([os.path.join(objects, 'Vscan_tb')], os.path.join(build_dir, 'sim.log'), 900)
    else:
        image = os.path.join(build_dir, 'scan_tb.vvp')
        run(['iverilog', '-g2012', '-o', image, '-s', 'scan_tb'] + sources,
            os.path.join(build_dir, 'build.log'), 1200)
        run(['vvp', '-n', image], os.path.join(build_dir, 'sim.log'), 1800)


def compare(chains, sequences, response_file, cycles):
    with open(response_file) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise ScanError(f'the simulation wrote {len(lines)} of {cycles} cycles')
    chain_count = len(sequences)
    results = {}
    for chain in chains:
        index = chain['index']
        observed = [line[chain_count - 1 - index] for line in lines]
        sent = sequences[index]
        length = len(chain['flops'])

        def mismatches(latency):
            return [cycle for cycle in range(latency, cycles)
                    if observed[cycle] != str(sent[cycle - latency] ^ chain['inverted'])]

        wrong = mismatches(length)
        if not wrong:
            results[index] = ('PASS', f'{cycles - length} bits out after {length} cycles')
            continue
        latencies = [latency for latency in range(cycles - 3 * WALK) if not mismatches(latency)]
        found = f'data comes out after {latencies[0]} cycles' if latencies else 'no latency fits'
        results[index] = ('FAIL', f'{len(wrong)} of {cycles - length} bits wrong, first at cycle {wrong[0]} '
                                  f'(got {observed[wrong[0]]}), {found}')
    return results


def load_design(level, netlists, platform_dir, threads):
    modules = read_netlists(netlists)
    models = project_models()
    kinds = set()
    for module in modules.values():
        kinds.update(instance.kind for instance in module.instances if instance.kind not in modules)
    cells = read_cells(platform_dir, kinds, threads)
    connected = {instance.kind for module in modules.values() for instance in module.instances
                 if any(instance.pins.values())}
    missing = sorted(kind for kind in kinds if kind not in cells and kind not in models and kind in connected)
    if missing:
        raise ScanError(f'no view of {", ".join(missing)} (for flx_top, give the partition netlist too)')

    def pin_directions(kind):
        if kind in models:
            return models[kind][1]
        if kind in cells:
            return {pin: direction for pin, direction in cells[kind].pins.items() if direction != 'internal'}
        return {}

    return Design(modules, level, pin_directions), cells, models, kinds


def check_chains(design, cells, chain_count, report_files):
    tracer = Chains(design, cells)
    chains = []
    problems = []
    for index in range(chain_count):
        try:
            chains.append(tracer.trace(index))
        except ScanError as error:
            problems.append(str(error))

    # every flop of the level, partitions included, on exactly one chain
    scan_flops = []
    other_flops = []
    for path, instance in design.leaf_instances():
        cell = cells.get(instance.kind)
        if cell is None or not (cell.flops or cell.latches) or cell.clock_gate:
            continue
        if scan_flop_inversion(cell) is None:
            other_flops.append(full_name(path, instance.name))
        else:
            scan_flops.append(full_name(path, instance.name))
    stitched = {flop['name'] for chain in chains for flop in chain['flops']}
    loose = sorted(set(scan_flops) - stitched)
    if other_flops:
        problems.append(f'{len(other_flops)} sequential cells are not scan flops, for example {other_flops[0]}')
    if loose and not problems:
        problems.append(f'{len(loose)} scan flops are on no chain, for example {loose[0]}')

    intended = stitch_expectations(design, report_files, chain_count)
    for chain in chains:
        flops = chain['flops']
        found = (len(flops), flops[0]['name'], flops[-1]['name'])
        meant = intended.get(chain['index'])
        if meant is None:
            problems.append(f'chain {chain["index"]} is not in the stitch report')
        elif meant != found:
            problems.append(f'chain {chain["index"]} has %d flops from %s to %s, the stitch report %d from %s to %s'
                            % (found + meant))

    # one clock a chain, and no chain ending on a synchronizer's first stage
    for chain in chains:
        chain['clocks'] = sorted({flop['clock'] for flop in chain['flops']})
        gates = [gate for flop in chain['flops'] for gate in flop['gates']]
        chain['gates'] = [f'{gate}:{gates.count(gate)}' for gate in sorted(set(gates))]
        chain['crosses'] = len(chain['clocks']) > 1
        last = chain['flops'][-1]['name']
        chain['sync_end'] = bool(SYNC_FIRST_STAGE.search(last.split('/')[-1]))
        if chain['crosses']:
            problems.append(f'chain {chain["index"]} crosses clock domains: {", ".join(chain["clocks"])}')
        if chain['sync_end']:
            problems.append(f'chain {chain["index"]} ends on the synchronizer stage {last}')
    return chains, problems, len(scan_flops), len(other_flops)


# the kit's plain integrated clock gates differ only in drive and threshold: a latch open while
# CLK is low, passing CLK while ENA or SE was high
def clock_gate_model(kind):
    return (f'module {kind} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n'
            '  logic enable_latched;\n'
            '  always_latch if (!CLK) enable_latched = ENA | SE;\n'
            '  assign GCLK = CLK & enable_latched;\n'
            'endmodule\n')


def flush(design, level, chains, cells, models, kinds, netlists, build_dir, simulator, threads):
    chain_count = len(chains)
    longest = max(len(chain['flops']) for chain in chains)
    cycles = 2 * longest + 6 * WALK + 2
    sequences = stimulus(chains, cycles, longest)
    stimulus_file = os.path.join(build_dir, 'stimulus.mem')
    response_file = os.path.join(build_dir, 'response.txt')
    with open(stimulus_file, 'w') as handle:
        for cycle in range(cycles):
            handle.write(''.join(str(sequences[index][cycle]) for index in reversed(range(chain_count))) + '\n')
    if os.path.exists(response_file):
        os.remove(response_file)

    cell_file = os.path.join(build_dir, 'cells.v')
    sources = []
    with open(cell_file, 'w') as handle:
        for kind in sorted(kinds):
            if kind in models:
                sources.append(models[kind][0])
            elif re.fullmatch(r'ICGx\d+_ASAP7_75t_(R|L|SL)', kind):
                handle.write(clock_gate_model(kind))
            elif kind in cells:
                model = verilog_model(cells[kind])
                if model is None:
                    raise ScanError(f'{kind} has no model for simulation')
                handle.write(model)
            else:
                handle.write(f'module {kind};\nendmodule\n')

    clocks = sorted({flop['clock'].lstrip('~') for chain in chains for flop in chain['flops']})
    bench_file = os.path.join(build_dir, 'scan_tb.sv')
    with open(bench_file, 'w') as handle:
        handle.write(testbench(design, level, chain_count, clocks, cycles, stimulus_file, response_file))
    sources = [cell_file] + sorted(set(sources)) + [os.path.abspath(path) for path in netlists] + [bench_file]
    simulate(simulator, build_dir, sources, threads)
    return compare(chains, sequences, response_file, cycles), cycles, clocks


def main():
    parser = argparse.ArgumentParser(description='scan shift simulation through every chain of a level')
    parser.add_argument('level', choices=['flx_quadrant', 'flx_top'])
    parser.add_argument('databases', nargs='+',
                        help="the level's .odb or netlist, then for flx_top the partition's")
    parser.add_argument('--stitch-reports', nargs='+',
                        help='scan_chains.rpt of each database, by default from its own reports folder')
    parser.add_argument('--build-dir')
    parser.add_argument('--simulator', choices=['verilator', 'icarus'], default='verilator')
    parser.add_argument('--threads', type=int, default=4)
    options = parser.parse_args()

    database_count = 2 if options.level == 'flx_top' else 1
    if len(options.databases) != database_count:
        parser.error(f'{options.level} takes {database_count} databases')
    report_files = options.stitch_reports or [
        os.path.join(os.path.dirname(os.path.abspath(path)), 'reports', 'scan_chains.rpt') for path in options.databases]
    if len(report_files) != database_count:
        parser.error(f'{options.level} takes {database_count} stitch reports')
    platform_dir = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', ''),
                                                                    'platforms', 'asap7')
    build_dir = os.path.abspath(options.build_dir or os.path.join('build', 'scan', options.level))
    os.makedirs(build_dir, exist_ok=True)
    report_file = os.path.join(build_dir, 'scan_flush.rpt')
    if os.path.exists(report_file):
        os.remove(report_file)
    started = time.time()

    netlists = [netlist_of(path, build_dir, options.threads) for path in options.databases]
    design, cells, models, kinds = load_design(options.level, netlists, platform_dir, options.threads)
    top = design.modules[options.level]
    if 'scan_in' not in top.ranges or top.ranges['scan_in'] != top.ranges.get('scan_out'):
        raise ScanError(f'{options.level} has no matching scan_in and scan_out buses')
    msb, lsb = top.ranges['scan_in']
    if lsb != 0 or msb < 0:
        raise ScanError(f'scan_in[{msb}:{lsb}] does not start at bit 0')
    chain_count = msb + 1

    chains, problems, scan_flops, other_flops = check_chains(design, cells, chain_count, report_files)
    with open(os.path.join(build_dir, 'chains.txt'), 'w') as handle:
        for chain in chains:
            for position, flop in enumerate(chain['flops']):
                handle.write(f'{chain["index"]} {position} {flop["clock"]} {flop["name"]}\n')

    # a chain that does not trace leaves nothing to compare, so the simulation waits for all of them
    results = {}
    shift = 'no shift simulation'
    if len(chains) == chain_count:
        results, cycles, clocks = flush(design, options.level, chains, cells, models, kinds, netlists,
                                        build_dir, options.simulator, options.threads)
        shift = (f'{cycles} shift cycles of {SHIFT_PERIOD_NS} ns on {", ".join(clocks)} with scan_en high '
                 f'({options.simulator})')
        for index, (verdict, detail) in sorted(results.items()):
            if verdict != 'PASS':
                problems.append(f'chain {index}: flush failed, {detail}')

    yes_no = ['no', 'yes']
    rows = [['chain', 'clock', 'gate:flops', 'flops', 'inverts', 'crosses', 'sync_end', 'flush', 'first', 'last']]
    for chain in chains:
        rows.append([str(chain['index']), ','.join(chain['clocks']), ','.join(chain['gates']) or '-',
                     str(len(chain['flops'])), yes_no[chain['inverted']], yes_no[chain['crosses']],
                     yes_no[chain['sync_end']], results.get(chain['index'], ('-',))[0],
                     chain['flops'][0]['name'], chain['flops'][-1]['name']])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ['  '.join(text.rjust(width) if column == 3 else text.ljust(width)
                       for column, (text, width) in enumerate(zip(row, widths))).rstrip() for row in rows]
    stitched = sum(len(chain['flops']) for chain in chains)
    lines.append(f'{stitched} of {scan_flops} scan flops on {len(chains)} of {chain_count} chains, '
                 f'{other_flops} other sequential cells')
    lines.append(f'{shift}, {time.time() - started:.0f} s')
    lines.extend(f'error: {problem}' for problem in problems)
    verdict = 'FAIL' if problems else 'PASS'
    lines.append(f'SCAN {verdict} {options.level}')
    with open(report_file, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ScanError, NetlistError, LibertyError, OSError) as error:
        print(f'error: {error}')
        print('SCAN FAIL')
        sys.exit(1)

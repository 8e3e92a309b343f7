import glob
import gzip
import os
import re
from concurrent.futures import ProcessPoolExecutor

CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
GROUP_HEADER = re.compile(r'^\s*(pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)', re.M)
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flops = []
        self.latches = []
        self.clock_gate = None
        self.gate_clock_pin = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'output']

    def single_stage(self):
        """'buffer' or 'inverter' for a one-input, one-output cell of that function, else None"""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.flops or self.latches or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0])
        if function is None:
            return None
        values = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return 'buffer'
        if values == [1, 0]:
            return 'inverter'
        return None


# operators of a function string, highest first: ' and !, ^, * & or a space, + |
def parse_function(text):
    tokens = TOKEN.findall(text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise LibertyError(f'cannot read function "{text}"')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or (expected is not None and token != expected):
            raise LibertyError(f'cannot read function "{text}"')
        position += 1
        return token

    def primary():
        token = take()
        if token == '(':
            node = disjunction()
            take(')')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise LibertyError(f'cannot read function "{text}"')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def unary():
        if peek() == '!':
            take()
            return ('not', unary())
        return primary()

    def exclusive():
        node = unary()
        while peek() == '^':
            take()
            node = ('xor', node, unary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
            elif token is None or token in (')', '+', '|', "'", '^'):
                return node
            node = ('and', node, exclusive())

    def disjunction():
        node = conjunction()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise LibertyError(f'cannot read function "{text}"')
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'const':
        return tree[1]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def to_verilog(tree):
    kind = tree[0]
    if kind == 'const':
        return f"1'b{tree[1]}"
    if kind == 'var':
        return tree[1]
    if kind == 'not':
        return f'~{to_verilog(tree[1])}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})'


def attribute(text, name):
    match = re.search(rf'^\s*{name}\s*:\s*"?([^";\n]*)"?\s*;', text, re.M)
    return match.group(1).strip() if match else None


def read_cell(name, text):
    cell = Cell(name)
    cell.clock_gate = attribute(text, 'clock_gating_integrated_cell')
    headers = list(GROUP_HEADER.finditer(text))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        body = text[header.end():end]
        kind = header.group(1)
        names = [item.strip().strip('"') for item in header.group(2).split(',')]
        if kind == 'pin':
            direction = attribute(body, 'direction')
            if direction is None:
                raise LibertyError(f'{name}: pin {names[0]} has no direction')
            cell.pins[names[0]] = direction
            if attribute(body, 'clock_gate_clock_pin') == 'true':
                cell.gate_clock_pin = names[0]
            function = attribute(body, 'function')
            if function is not None and direction == 'output':
                cell.functions[names[0]] = parse_function(function)
        elif kind == 'ff':
            cell.flops.append({
                'state': names,
                'clocked_on': parse_function(attribute(body, 'clocked_on')),
                'next_state': parse_function(attribute(body, 'next_state')),
                'has_clear': attribute(body, 'clear') is not None or attribute(body, 'preset') is not None,
            })
        elif kind == 'latch':
            cell.latches.append(names)
        elif kind in ('bus', 'bundle'):
            raise LibertyError(f'{name}: bus pins are not read')
    return cell


def read_file(path, wanted):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    cells = {}
    headers = list(CELL_HEADER.finditer(text))
    for index, header in enumerate(headers):
        if header.group(1) not in wanted:
            continue
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        cells[header.group(1)] = read_cell(header.group(1), text[header.end():end])
    return cells


def kit_liberty_files(platform_dir):
    files = []
    for flavour in ('RVT', 'LVT', 'SLVT'):
        for group in ('INVBUF', 'SIMPLE', 'AO', 'OA', 'SEQ'):
            found = glob.glob(os.path.join(platform_dir, 'lib', 'NLDM',
                                           f'asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*'))
            if len(found) != 1:
                raise LibertyError(f'expected one {group} {flavour} TT view in {platform_dir}, found {len(found)}')
            files.append(found[0])
    return files


def read_cells(platform_dir, wanted, workers=4):
    wanted = set(wanted)
    cells = {}
    files = kit_liberty_files(platform_dir)
    with ProcessPoolExecutor(max_workers=workers) as pool:
        for found in pool.map(read_file, files, [wanted] * len(files)):
            cells.update(found)
    return cells


def scan_flop_inversion(cell):
    """True when the output follows SI inverted with SE high, False when it follows SI; None if not a scan flop"""
    if len(cell.flops) != 1 or not {'SI', 'SE'} <= set(cell.pins) or len(cell.outputs()) != 1:
        return None
    flop = cell.flops[0]
    output = cell.outputs()[0]
    observed = []
    for scan_value in (0, 1):
        for data_value in (0, 1):
            values = {pin: 0 for pin in cell.inputs()}
            values.update(SE=1, SI=scan_value, D=data_value)
            state = evaluate(flop['next_state'], values)
            values[flop['state'][0]] = state
            if len(flop['state']) > 1:
                values[flop['state'][1]] = 1 - state
            observed.append(evaluate(cell.functions[output], values) ^ scan_value)
    if observed == [0, 0, 0, 0]:
        return False
    if observed == [1, 1, 1, 1]:
        return True
    return None


def clock_pin(cell):
    if len(cell.flops) != 1 or cell.flops[0]['clocked_on'][0] != 'var':
        return None
    return cell.flops[0]['clocked_on'][1]


def verilog_model(cell):
    """a zero-delay model of a combinational cell or a rising-edge flop; None for anything else"""
    if cell.latches or cell.clock_gate or len(cell.flops) > 1:
        return None
    ports = [f'  input {pin}' for pin in cell.inputs()] + [f'  output {pin}' for pin in cell.outputs()]
    if not ports:
        return f'module {cell.name};\nendmodule\n'
    lines = [f'module {cell.name} (', ',\n'.join(ports), ');']
    if cell.flops:
        flop = cell.flops[0]
        clock = flop['clocked_on']
        if clock[0] != 'var' or flop['has_clear']:
            return None
        state = flop['state']
        # nonblocking update, so that a clock tree of zero-delay buffers settles before any
        # flop output moves
        lines.append(f'  reg {state[0]};')
        lines.append(f'  always @(posedge {clock[1]}) {state[0]} <= {to_verilog(flop["next_state"])};')
        if len(state) > 1:
            lines.append(f'  wire {state[1]} = ~{state[0]};')
    for pin in cell.outputs():
        if pin not in cell.functions:
            return None
        lines.append(f'  assign {pin} = {to_verilog(cell.functions[pin])};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'

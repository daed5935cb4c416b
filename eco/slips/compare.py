import os
import subprocess

ABC = os.environ.get('ABC', 'yosys-abc')


class Result:
    def __init__(self):
        self.only_first = []
        self.only_second = []
        self.equal = {}
        self.different = {}
        self.undecided = []

    def count(self, how):
        return sum(1 for found in self.equal.values() if found == how)


def _abc(commands, folder, log):
    run = subprocess.run([ABC, '-c', '; '.join(commands)], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, 'abc.log'), 'a') as file:
        file.write('abc -c "%s"\n%s%s\n' % ('; '.join(commands), run.stdout, run.stderr))
    if run.returncode != 0:
        raise RuntimeError('%s failed (exit %d), see %s/abc.log' % (ABC, run.returncode, folder))
    return run.stdout


def _outputs(path):
    with open(path, 'rb') as file:
        header = file.readline().split()
        if header[0] != b'aig':
            raise ValueError('%s is no binary AIGER file' % path)
        latches, outputs = int(header[3]), int(header[4])
        lines = [file.readline() for _ in range(latches + outputs)]
    return [int(line.split()[0]) for line in lines[latches:]]


def _witness(aig, literal, assignment):
    """the value of a literal under an input assignment, by simulation of one pattern"""
    values = {0: 0}
    for node in aig.cone([literal]):
        if node == 0:
            continue
        if aig.left[node] < 0:
            values[node] = assignment.get(aig.names[node], 0)
        else:
            a, b = aig.left[node], aig.right[node]
            values[node] = (values[a >> 1] ^ (a & 1)) & (values[b >> 1] ^ (b & 1))
    return values[literal >> 1] ^ (literal & 1)


def compare(aig, first, second, folder, conflicts=2000000, log=print):
    """Compares the points of two designs. A point is equal by hashing, by SAT sweeping of the miter or by a SAT
    call of its own, and different only with an input pattern that shows it."""
    os.makedirs(folder, exist_ok=True)
    result = Result()
    result.only_first = sorted(set(first) - set(second))
    result.only_second = sorted(set(second) - set(first))
    common = sorted(set(first) & set(second))
    open_points = []
    for point in common:
        if first[point] == second[point]:
            result.equal[point] = 'hashing'
        else:
            open_points.append(point)
    log('compare: %d common points, %d equal by hashing, %d to prove' %
        (len(common), len(common) - len(open_points), len(open_points)))
    if not open_points:
        return result

    # sweep the whole miter once
    miters = {point: aig.xor(first[point], second[point]) for point in open_points}
    miter = os.path.join(folder, 'miter.aig')
    swept = os.path.join(folder, 'swept.aig')
    aig.write_aiger(miter, [(miters[point], point) for point in open_points])
    _abc(['read_aiger miter.aig', 'strash', 'fraig', 'write_aiger swept.aig'], folder, log)
    left = []
    for point, literal in zip(open_points, _outputs(swept)):
        if literal == 0:
            result.equal[point] = 'sweeping'
        else:
            left.append(point)
    log('compare: %d equal by SAT sweeping, %d left' % (len(open_points) - len(left), len(left)))

    # random patterns first, then a SAT call for each point left
    patterns = aig.simulate([miters[point] for point in left])
    for point in left:
        if any(patterns[miters[point]]):
            result.different[point] = 'random patterns'
            continue
        single = os.path.join(folder, 'point.aig')
        names = aig.write_aiger(single, [(miters[point], point)])
        if os.path.exists(os.path.join(folder, 'witness.txt')):
            os.remove(os.path.join(folder, 'witness.txt'))
        output = _abc(['read_aiger point.aig', 'sat -C %d' % conflicts, 'write_cex witness.txt'], folder, log)
        if 'UNSATISFIABLE' in output:
            result.equal[point] = 'SAT'
            continue
        assignment = {}
        witness = os.path.join(folder, 'witness.txt')
        if 'SATISFIABLE' in output and os.path.exists(witness):
            with open(witness) as file:
                for line in file:
                    bits = line.strip()
                    if len(bits) == len(names) and set(bits) <= {'0', '1'}:
                        assignment = {name: int(bit) for name, bit in zip(names, bits)}
        if assignment and _witness(aig, miters[point], assignment):
            result.different[point] = 'SAT witness'
        else:
            result.undecided.append(point)
    log('compare: %d different, %d equal by SAT, %d undecided' %
        (len(result.different), result.count('SAT'), len(result.undecided)))
    return result

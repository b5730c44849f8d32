"""Integer datapath of one lane: terms, products, four-sample sums and the two bank sets."""

from model.solver import nbank

SUM_BITS = 26
BANK_BITS = 48


def sat12(value):
    return max(-2048, min(2047, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def terms(x, prev, nxt, K):
    square = sat12(rnd(x * x, 11))
    d = sat12(rnd(nxt - prev, 1))
    phi = [1024, x, square, sat12(rnd(square * x, 11)), d]
    if K >= 6:
        phi.append(sat12(rnd(d * x, 11)))
    if K == 7:
        phi.append(sat12(rnd(square * square, 11)))
    return phi


def products(phi, residual):
    """Covariance upper triangle row by row, then correlations, in bank_sel order."""
    K = len(phi)
    cov = [phi[i] * phi[j] for i in range(K) for j in range(i, K)]
    return cov + [phi[i] * residual for i in range(K)]


def group_sum(samples, K):
    """Four (x, prev, next, residual) tuples to their 26-bit partial sums."""
    total = [0] * nbank(K)
    for x, prev, nxt, residual in samples:
        for index, value in enumerate(products(terms(x, prev, nxt, K), residual)):
            total[index] += value
    return [wrap(value, SUM_BITS) for value in total]


class Banks:
    """Active and idle bank sets. The first valid add after a swap replaces, and a block without one reads 0."""

    def __init__(self, K):
        self.sets = [[0] * nbank(K), [0] * nbank(K)]
        self.active = 0
        self.replace = True

    def add(self, sums):
        bank = self.sets[self.active]
        for index, value in enumerate(sums):
            bank[index] = wrap(value if self.replace else bank[index] + value, BANK_BITS)
        self.replace = False

    def swap(self):
        if self.replace:
            self.sets[self.active] = [0] * len(self.sets[self.active])
        self.active ^= 1
        self.replace = True
        return list(self.sets[self.active ^ 1])


# Port rows for the lane testbench, one per clk_smp cycle:
# (enable, sample, residual, sample_prev, sample_next), group_start on rows 4g.

def aligned(rows, index, wrap_prev, wrap_next):
    """Term inputs of one sample index as the straps select them, or None where undefined."""
    enable, x, residual, prev, nxt = rows[index]
    if wrap_prev:
        if index == 0:
            return None
        prev = rows[index - 1][3]
    if wrap_next:
        if index + 1 >= len(rows):
            return None
        nxt = rows[index + 1][4]
    return x, prev, nxt, residual


def run_rows(rows, K, wrap_prev, wrap_next, lead_groups, block_groups):
    """Idle-set bank values after each block; block b starts after lead_groups and the blocks before it."""
    banks = Banks(K)
    starts = [lead_groups]
    for length in block_groups:
        starts.append(starts[-1] + length)
    assert 4 * starts[-1] <= len(rows)

    results = []
    for group in range(starts[-1]):
        if group in starts[1:]:
            results.append(banks.swap())
        elif group == lead_groups:
            banks.swap()

        first = 4 * group
        if not all(rows[n][0] for n in range(first, first + 4)):
            continue
        samples = [aligned(rows, n, wrap_prev, wrap_next) for n in range(first, first + 4)]
        if group >= lead_groups:
            assert None not in samples
            banks.add(group_sum(samples, K))
    results.append(banks.swap())
    return results


def direct_banks(rows, K, wrap_prev, wrap_next, first_group, groups):
    """Plain sum of every product over the valid groups of one block, for checking run_rows."""
    total = [0] * nbank(K)
    for group in range(first_group, first_group + groups):
        indices = range(4 * group, 4 * group + 4)
        if all(rows[n][0] for n in indices):
            for n in indices:
                x, prev, nxt, residual = aligned(rows, n, wrap_prev, wrap_next)
                for index, value in enumerate(products(terms(x, prev, nxt, K), residual)):
                    total[index] += value
    return [wrap(value, BANK_BITS) for value in total]

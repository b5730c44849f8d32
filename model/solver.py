"""Recursive least-squares pass of the solver, bit-exact in FP32, with a float64 reference."""

import numpy as np

from model import fp32
from model.fp32 import ONE, MINUS_ONE, ZERO, cvt, fma, is_positive_normal, mul, neg, rsqrt, to_float

LANES = 8


def bank_index(i, j, K):
    """Bank of cov(i, j) for i <= j, in bank_sel order."""
    return i * K - i * (i - 1) // 2 + (j - i)


def ncov(K):
    return K * (K + 1) // 2


def nbank(K):
    return K * (K + 3) // 2


class Triangle:
    """Symmetric K x K matrix that stores one triangle and reads the mirror for the other."""

    def __init__(self, lower=False):
        self.values = {}
        self.lower = lower

    def key(self, i, j):
        if self.lower:
            return max(i, j), min(i, j)
        return min(i, j), max(i, j)

    def __getitem__(self, pair):
        return self.values[self.key(*pair)]

    def __setitem__(self, pair, word):
        self.values[self.key(*pair)] = word


def dot(pairs):
    """acc = mul(first), then fma for the rest in order."""
    acc = None
    for x, y in pairs:
        acc = mul(x, y) if acc is None else fma(x, y, acc)
    return acc


def cholesky(A, K):
    """Lower factor of the symmetric A and the reciprocal pivots (+0 where a column is zeroed)."""
    L = {}
    recip = [ZERO] * K
    for j in range(K):
        a = A[j, j]
        for k in range(j):
            a = fma(neg(L[j, k]), L[j, k], a)

        if is_positive_normal(a):
            recip[j] = rsqrt(a)
            L[j, j] = mul(a, recip[j])
            for i in range(j + 1, K):
                t = A[j, i]
                for k in range(j):
                    t = fma(neg(L[i, k]), L[j, k], t)
                L[i, j] = mul(t, recip[j])
        else:
            for i in range(j, K):
                L[i, j] = ZERO
    return L, recip


class Solver:
    def __init__(self, K):
        self.K = K
        self.N = LANES * K
        self.P = [ZERO] * (self.N * (self.N + 1) // 2)
        self.c = [ZERO] * self.N
        self.slots = [[ZERO] * self.N, [ZERO] * self.N]

    def element(self, i, j):
        if i > j:
            i, j = j, i
        return i * self.N - i * (i - 1) // 2 + (j - i)

    def p(self, i, j):
        return self.P[self.element(i, j)]

    def initialize(self, p_init):
        self.P = [ZERO] * len(self.P)
        for i in range(self.N):
            self.P[self.element(i, i)] = p_init
        self.c = [ZERO] * self.N
        self.slots = [[ZERO] * self.N, [ZERO] * self.N]
        return self.coefficient_words()

    def coefficient_words(self):
        """Coefficient port burst: word a = {c[2a+1], c[2a]}."""
        return [self.c[2 * a] | (self.c[2 * a + 1] << 32) for a in range(self.N // 2)]

    def release(self, slot):
        self.slots[slot] = list(self.c)
        return self.coefficient_words()

    def run_pass(self, banks, slot, forget_inv, leak, update="correct", trace=None):
        for lane in range(LANES):
            self.fold_lane(lane, banks[lane], self.slots[slot], forget_inv, leak, update, trace)

    def fold_lane(self, lane, bank, applied, forget_inv, leak, update="correct", trace=None):
        K, N = self.K, self.N
        b = lane * K
        scale = forget_inv if lane == 0 else None

        # S1 bank values
        R = Triangle()
        for i in range(K):
            for j in range(i, K):
                R[i, j] = cvt(bank[bank_index(i, j, K)])
        r = [cvt(bank[ncov(K) + i]) for i in range(K)]

        # S2 gain columns
        U = [[ZERO] * K for _ in range(N)]
        for j in range(N):
            for k in range(K):
                value = self.p(j, b + k)
                U[j][k] = mul(value, scale) if scale is not None else value
        Uq = [[U[b + k][m] for m in range(K)] for k in range(K)]

        # S3 innovation, then leak
        if update == "correct":
            d = [fma(self.c[b + k], MINUS_ONE, applied[b + k]) for k in range(K)]
        else:
            d = [neg(self.c[b + k]) for k in range(K)]
        v = list(r)
        for i in range(K):
            for k in range(K):
                v[i] = fma(R[i, k], d[k], v[i])
        for i in range(K):
            R[i, i] = fma(leak, ONE, R[i, i])

        # S4 inner matrix M = L T^-1 L^T
        L, _ = cholesky(R, K)
        W = {}
        for m in range(K):
            for k in range(K):
                W[k, m] = dot((Uq[k][p], L[p, m]) for p in range(m, K))
        T = Triangle()
        for i in range(K):
            for j in range(i, K):
                acc = ONE if i == j else ZERO
                for k in range(i, K):
                    acc = fma(L[k, i], W[k, j], acc)
                T[i, j] = acc

        C, z = cholesky(T, K)
        Z = {}
        for j in range(K):
            Z[j, j] = z[j]
            for i in range(j + 1, K):
                acc = mul(C[i, j], Z[j, j])
                for k in range(j + 1, i):
                    acc = fma(C[i, k], Z[k, j], acc)
                Z[i, j] = mul(neg(z[i]), acc)

        Ti = Triangle()
        for i in range(K):
            for j in range(i, K):
                Ti[i, j] = dot((Z[k, i], Z[k, j]) for k in range(j, K))
        Y = {}
        for i in range(K):
            for m in range(K):
                Y[i, m] = dot((L[i, k], Ti[k, m]) for k in range(i + 1))
        M = Triangle(lower=True)
        for i in range(K):
            for j in range(i + 1):
                M[i, j] = dot((Y[i, m], L[j, m]) for m in range(j + 1))

        # S5 correction
        g = [dot((Uq[k][m], v[m]) for m in range(K)) for k in range(K)]
        h = [dot((M[i, k], g[k]) for k in range(K)) for i in range(K)]
        w = [fma(h[i], MINUS_ONE, v[i]) for i in range(K)]

        # S6 sweep and coefficients
        for i in range(N):
            G = [dot((U[i][m], M[m, k]) for m in range(K)) for k in range(K)]
            for j in range(i, N):
                e = self.element(i, j)
                value = self.P[e]
                if scale is not None:
                    value = mul(value, scale)
                for k in range(K):
                    value = fma(neg(G[k]), U[j][k], value)
                self.P[e] = value

            acc = self.c[i]
            for k in range(K):
                acc = fma(U[i][k], w[k], acc)
            self.c[i] = acc

        if trace is not None:
            trace.append({"lane": lane, "R with leak": R.values, "r": r, "d": d, "v": v, "L": L, "W": W,
                          "T": T.values, "C": C, "z": z, "Z": Z, "Ti": Ti.values, "Y": Y, "M": M.values,
                          "g": g, "h": h, "w": w})

    def c_floats(self):
        return np.array([to_float(word) for word in self.c])

    def p_floats(self):
        return np.array([[to_float(self.p(i, j)) for j in range(self.N)] for i in range(self.N)])


class Reference:
    """The same recursive least-squares update in float64 linear algebra."""

    def __init__(self, K, p_init):
        self.K = K
        self.N = LANES * K
        self.P = np.eye(self.N) * p_init
        self.c = np.zeros(self.N)

    def fold_lane(self, lane, bank, applied, forget_inv, leak):
        K = self.K
        rows = slice(lane * K, lane * K + K)
        R = np.zeros((K, K))
        for i in range(K):
            for j in range(i, K):
                R[i, j] = R[j, i] = float(bank[bank_index(i, j, K)])
        r = np.array([float(bank[ncov(K) + i]) for i in range(K)], dtype=float)

        if lane == 0:
            self.P = self.P * forget_inv
        v = r + R @ (applied[rows] - self.c[rows])
        R = R + leak * np.eye(K)

        U = self.P[:, rows]
        inner = np.linalg.solve(np.eye(K) + R @ U[rows, :], R)
        self.P = self.P - U @ inner @ U.T
        self.c = self.c + U @ (v - inner @ (U[rows, :] @ v))

    def run_pass(self, banks, applied, forget_inv, leak):
        for lane in range(LANES):
            self.fold_lane(lane, banks[lane], applied, forget_inv, leak)


def print_trace(entry):
    for name, values in entry.items():
        if name == "lane":
            print(f"lane {values}")
            continue
        items = sorted(values.items()) if isinstance(values, dict) else list(enumerate(values))
        print(f"  {name}: " + " ".join(f"{key}={word:08x}" for key, word in items))


def main():
    import argparse
    from model import scenario

    parser = argparse.ArgumentParser(description="Intermediate words of one pass of the top-level case.")
    parser.add_argument("--pass", dest="number", type=int, default=1, help="pass number, 1 folds block 1")
    parser.add_argument("--lane", type=int, default=None)
    args = parser.parse_args()

    K = scenario.package_k()
    stream = scenario.Stream(K)
    words = [fp32.from_float(value) for value in (scenario.P_INIT, scenario.FORGET_INV, scenario.LEAK)]
    lengths = scenario.block_lengths(scenario.EXACT_BLOCK_LEN, scenario.COEF_LATENCY, K, args.number + 1)
    trace = []
    scenario.closed_loop(stream, lengths, *words, trace=trace, traced_pass=args.number)
    for entry in trace:
        if args.lane is None or entry["lane"] == args.lane:
            print_trace(entry)


if __name__ == "__main__":
    main()

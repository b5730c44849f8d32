"""Word addresses of the solver memories, and the check that every K from 5 to 7 fits them."""

from model.solver import LANES, nbank, ncov

P_MACROS = 5
MACRO_WORDS = 256
WORK_WORDS = 64


def p_element(i, j, N):
    if i > j:
        i, j = j, i
    return i * N - i * (i - 1) // 2 + (j - i)


def p_location(i, j, N):
    """(macro, address, half) of P(i, j); half 0 is bits 31:0."""
    element = p_element(i, j, N)
    word = element >> 1
    return word % P_MACROS, word // P_MACROS, element & 1


def gain_u_location(j, k, N):
    return k * (N // 2) + j // 2, j & 1


def gain_slot_location(slot, i, N, K):
    return N * K // 2 + slot * (N // 2) + i // 2, i & 1


def stack(regions):
    """(name, words) regions placed one after the other as (name, first word, words)."""
    layout = []
    first = 0
    for name, words in regions:
        layout.append((name, first, words))
        first += words
    return layout


def gain_layout(K):
    N = LANES * K
    return stack([
        ("U", N * K // 2),
        ("applied slot 0", N // 2),
        ("applied slot 1", N // 2),
    ])


def work_layout(K):
    return stack([
        ("coefficients", 4 * K),
        ("R, then L; r, then v and w", (nbank(K) + 1) // 2),
        ("T, then C, Z and M", (ncov(K) + 1) // 2),
    ])


def p_macro_0_layout(K):
    """Macro 0 holds the most P words, and the inverse of T sits above them, one value per word."""
    return stack([
        ("P words", p_rows(K)),
        ("inverse of T", ncov(K)),
    ])


def p_rows(K):
    N = LANES * K
    p_words = (N * (N + 1) // 2 + 1) // 2
    return -(-p_words // P_MACROS)


def ti_location(i, j, K):
    """(macro, address) of Ti(i, j), i <= j, in bits 31:0."""
    if i > j:
        i, j = j, i
    return 0, p_rows(K) + i * K - i * (i - 1) // 2 + (j - i)


def sizes(K):
    return {
        "p_macro_0_words": sum(words for _, _, words in p_macro_0_layout(K)),
        "gain_words": sum(words for _, _, words in gain_layout(K)),
        "work_words": sum(words for _, _, words in work_layout(K)),
    }


def fit_problems(K, figures=None):
    figures = figures if figures is not None else sizes(K)
    limits = {"p_macro_0_words": MACRO_WORDS, "gain_words": MACRO_WORDS, "work_words": WORK_WORDS}
    return [f"K={K}: {key} {figures[key]} > {limit}" for key, limit in limits.items() if figures[key] > limit]


def unique_addresses(K):
    """Every P element, Ti value, U value and slot value has its own (memory, address, half)."""
    N = LANES * K
    seen = set()
    for i in range(N):
        for j in range(i, N):
            seen.add(("p",) + p_location(i, j, N))
    for i in range(K):
        for j in range(i, K):
            seen.add(("p",) + ti_location(i, j, K) + (0,))
    for j in range(N):
        for k in range(K):
            seen.add(("gain",) + gain_u_location(j, k, N))
    for slot in range(2):
        for i in range(N):
            seen.add(("gain",) + gain_slot_location(slot, i, N, K))
    return len(seen) == N * (N + 1) // 2 + ncov(K) + N * K + 2 * N

# ---------------------------------------------------------------
# reference.py: double-precision conjugate gradient
# ---------------------------------------------------------------

import numpy as np

from datapath import CHIPS, SYMBOLS, TAPS


def system_matrix(data):
    """A with rows (antenna, chip) and columns (rank, symbol)."""
    response = np.asarray(data.response_i, float) + 1j * np.asarray(data.response_q, float)
    count = response.shape[0]
    matrix = np.zeros((2 * CHIPS, count * SYMBOLS), complex)
    for rank in range(count):
        for symbol in range(SYMBOLS):
            column = rank * SYMBOLS + symbol
            for antenna in range(2):
                start = antenna * CHIPS + 16 * symbol
                matrix[start:start + TAPS, column] = response[rank, antenna]
    return matrix


def conjugate_gradient(data, iterations):
    """Solution after the given number of iterations, shape (n, 22)."""
    matrix = system_matrix(data)
    chips = (np.asarray(data.chip_i, float) + 1j * np.asarray(data.chip_q, float)).ravel()
    normal = matrix.conj().T @ matrix + data.sigma * np.eye(matrix.shape[1])
    r = matrix.conj().T @ chips
    x = np.zeros_like(r)
    p = r.copy()
    rho = np.vdot(r, r).real
    for _ in range(iterations):
        if rho == 0:
            break
        q = normal @ p
        delta = np.vdot(p, q).real
        if delta <= 0:
            break
        alpha = rho / delta
        x = x + alpha * p
        r = r - alpha * q
        rho_next = np.vdot(r, r).real
        p = r + (rho_next / rho) * p
        rho = rho_next
    return x.reshape(-1, SYMBOLS)

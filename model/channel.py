"""IQ imbalance and skew channel for bin pairs."""

import numpy as np

from . import arith

POSITIONS = 256
PAIRS = 128
LEVEL = 400
AXIS_POINTS = 2
QAM_POINTS = 2 * np.arange(AXIS_POINTS) - (AXIS_POINTS - 1)
SIGNAL_POWER = LEVEL ** 2 * np.mean(QAM_POINTS ** 2)


def imbalance_terms(amplitude, phase):
    """Direct and image gains of a receiver with amplitude and phase imbalance."""
    direct = ((1 - amplitude) * np.exp(0.5j * phase) + (1 + amplitude) * np.exp(-0.5j * phase)) / 2
    image = ((1 - amplitude) * np.exp(-0.5j * phase) - (1 + amplitude) * np.exp(0.5j * phase)) / 2
    return direct, image


def skew_terms(omega, skew):
    """Direct and image responses at angular frequency omega of an IQ skew (in samples)."""
    return np.cos(omega * skew / 2), -1j * np.sin(omega * skew / 2)


class Channel:
    """Fixed widely linear mixing per pair, with noise and 12-bit quantization."""

    def __init__(self, seed=2, snr_db=26.0):
        self.rng = np.random.default_rng(seed)
        self.noise_rms = np.sqrt(SIGNAL_POWER / 10 ** (snr_db / 10))

        # receiver front end per polarization: amplitude, phase (rad), skew (samples)
        self.front_ends = [(0.06, np.radians(5.0), 0.16), (-0.05, np.radians(-4.0), -0.12)]
        angle = 0.25
        rotation = np.array([[np.cos(angle), -np.sin(angle) * np.exp(0.4j)],
                             [np.sin(angle) * np.exp(-0.4j), np.cos(angle)]])
        omega = 2 * np.pi * (np.arange(POSITIONS) - 127.5) / POSITIONS

        # augmented mixing per pair, acting on [Sx(p), Sy(p), Sx*(m), Sy*(m)]
        self.mixing = np.zeros((PAIRS, 4, 4), dtype=complex)
        for pair in range(PAIRS):
            mirror = POSITIONS - 1 - pair
            for pol, (amplitude, phase, skew) in enumerate(self.front_ends):
                direct, image = self._front_end(omega[pair], amplitude, phase, skew)
                mirror_direct, mirror_image = self._front_end(omega[mirror], amplitude, phase, skew)
                self.mixing[pair, pol, pol] = direct
                self.mixing[pair, pol, pol + 2] = image
                self.mixing[pair, pol + 2, pol + 2] = np.conj(mirror_direct)
                self.mixing[pair, pol + 2, pol] = np.conj(mirror_image)
            polarization = np.zeros((4, 4), dtype=complex)
            polarization[0:2, 0:2] = rotation
            polarization[2:4, 2:4] = np.conj(rotation)
            self.mixing[pair] = self.mixing[pair] @ polarization

    @staticmethod
    def _front_end(omega, amplitude, phase, skew):
        skew_direct, skew_image = skew_terms(omega, skew)
        direct, image = imbalance_terms(amplitude, phase)

        # skew first, then the imbalanced mixer; the mirror frequency is -omega
        mirror_direct, mirror_image = skew_terms(-omega, skew)
        total_direct = direct * skew_direct + image * np.conj(mirror_image)
        total_image = direct * skew_image + image * np.conj(mirror_direct)
        return total_direct, total_image

    def block(self):
        """One block: received bins and transmitted bins, each (256, 4) as XI, XQ, YI, YQ."""
        symbols = self.rng.choice(QAM_POINTS, size=(POSITIONS, 2, 2)) * LEVEL
        sent = symbols[..., 0] + 1j * symbols[..., 1]

        lower = np.arange(PAIRS)
        upper = POSITIONS - 1 - lower
        augmented = np.concatenate([sent[lower], np.conj(sent[upper])], axis=1)
        mixed = np.einsum("prc,pc->pr", self.mixing, augmented)

        received = np.empty((POSITIONS, 2), dtype=complex)
        received[lower] = mixed[:, 0:2]
        received[upper] = np.conj(mixed[:, 2:4])
        received += self.noise_rms * (self.rng.standard_normal((POSITIONS, 2))
                                      + 1j * self.rng.standard_normal((POSITIONS, 2)))

        return to_bins(received), symbols.reshape(POSITIONS, 4).astype(np.int64)

    def optimum_mse(self):
        """Mean squared error per component of the unquantized MMSE pair equalizer."""
        signal = 2 * SIGNAL_POWER
        noise = 2 * self.noise_rms ** 2
        total = 0.0
        for mixing in self.mixing:
            covariance = signal * mixing @ mixing.conj().T + noise * np.eye(4)
            error = signal * np.eye(4) - signal ** 2 * mixing.conj().T @ np.linalg.solve(covariance, mixing)
            total += np.trace(error).real
        return total / (PAIRS * 4 * 2)


def to_bins(values):
    components = np.stack([values.real, values.imag], axis=-1).reshape(values.shape[0], 4)
    return arith.saturate(np.rint(components).astype(np.int64), arith.BIN_BITS)


def slice_qam(bins):
    """Nearest QAM point per component."""
    index = np.clip(np.floor(np.asarray(bins) / (2 * LEVEL)) + AXIS_POINTS // 2, 0, AXIS_POINTS - 1)
    return ((2 * index - (AXIS_POINTS - 1)) * LEVEL).astype(np.int64)


def pair_bins(block_bins):
    """Lower and upper bins of every pair, each (128, 4)."""
    lower = np.arange(PAIRS)
    return block_bins[lower], block_bins[POSITIONS - 1 - lower]

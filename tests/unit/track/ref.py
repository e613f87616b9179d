"""Bit-exact reference of the tracker, scorer and canceller, written from the specification."""

import math

CODE = 0x167C6EA1
CORDIC_STEPS = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
AMPLITUDE_GAIN = [171, 172, 175, 181, 189, 200, 215, 235, 261, 296]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(angle):
    return signed(angle, 16)


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


COS = [round_away(127 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
SIN = [round_away(127 * math.sin(2 * math.pi * i / 256)) for i in range(256)]


def index(angle):
    return ((angle + 128) >> 8) % 256


def chip(i):
    return 1 if (CODE >> i) & 1 else -1


def cordic(x, y):
    x = signed(x, 28)
    y = signed(y, 28)
    start = 0
    if x < 0:
        x = signed(-x, 28)
        y = signed(-y, 28)
        start = 32768
    z = 0
    for i, step in enumerate(CORDIC_STEPS):
        if y >= 0:
            x, y, z = signed(x + (y >> i), 28), signed(y - (x >> i), 28), z + step
        else:
            x, y, z = signed(x - (y >> i), 28), signed(y + (x >> i), 28), z - step
    return (start + z) % 65536, x


def coarse_angle(sums):
    """Angle of C, the sum of S'_j+1 conj(S'_j) over the pulses, 23 bits a part."""
    c_re = 0
    c_im = 0
    for pulse in sums:
        for j in range(3):
            a_re, a_im = pulse[j + 1][0] >> 4, pulse[j + 1][1] >> 4
            b_re, b_im = pulse[j][0] >> 4, pulse[j][1] >> 4
            c_re += a_re * b_re + a_im * b_im
            c_im += a_im * b_re - a_re * b_im
    angle, _ = cordic(signed(c_re, 23), signed(c_im, 23))
    return angle


def track(y, sums, offset, dphi, gain):
    """y: 16 (re, im); sums: 16 lists of four (re, im) segment sums."""
    alpha = []
    magnitude = []
    for re, im in y:
        angle, rho = cordic(re, im)
        alpha.append(angle)
        magnitude.append(rho >> 6)

    # the lane's own step a pulse
    lane_step = (64 * offset * dphi) % 65536

    theta_c = coarse_angle(sums)
    delta_c = 8 * wrap(theta_c - 8 * offset * dphi)

    f_re = 0
    f_im = 0
    for k in range(15):
        i = index(2 * (alpha[k + 1] - alpha[k] - lane_step))
        f_re += COS[i]
        f_im += SIN[i]
    angle_f, _ = cordic(f_re, f_im)
    theta_f = wrap(angle_f) >> 1

    half_turn = 1 if abs(wrap(delta_c - theta_f)) > 16384 else 0

    phi = alpha[0]
    polarity = []
    error = []
    for k in range(16):
        beta = (alpha[k] - k * (theta_f + lane_step)) % 65536
        e = wrap(beta - phi)
        if -16384 <= e < 16384:
            b = 1
            e_used = e
        else:
            b = -1
            e_used = wrap(e + 32768)
        phi = (phi + (e_used >> gain)) % 65536
        polarity.append(b)
        error.append(e_used)

    shift = max(0, max(magnitude).bit_length() - 7)
    soft = [polarity[k] * (((magnitude[k] >> shift) * COS[index(error[k])]) >> 7) for k in range(16)]
    phase = [(alpha[k] + (32768 if polarity[k] < 0 else 0)) % 65536 for k in range(16)]
    amplitude = min(255, (sum(magnitude) * AMPLITUDE_GAIN[abs(offset)]) >> 16)
    return {
        "soft": soft,
        "half_turn": half_turn,
        "theta_f": theta_f % 65536,
        "delta_c": delta_c,
        "phase": phase,
        "amplitude": amplitude,
        "theta_c": theta_c,
    }


def score(soft, half_turn, codebook):
    values = []
    details = []
    for code in codebook:
        corr = [0, 0]
        for k in range(16):
            term = soft[k] * (1 if (code >> k) & 1 else -1)
            corr[0] += term
            corr[1] += term * (1 if k % 2 == 0 else -1)
        m = half_turn if abs(corr[half_turn]) >= abs(corr[1 - half_turn]) else 1 - half_turn
        values.append(abs(corr[m]))
        details.append((m, 1 if corr[m] < 0 else 0))
    order = sorted(range(len(codebook)), key=lambda i: (-values[i], details[i][0] != half_turn, i))
    best = order[0]
    second = order[1]
    return {
        "best_index": best,
        "best_code": codebook[best],
        "best_value": values[best],
        "best_sign": details[best][1],
        "best_half_turn": details[best][0],
        "second_value": values[second],
        "second_index": second,
    }


def clamp(value):
    return max(-128, min(127, value))


def cancel(store, base, d, continued, offset, dphi, theta_f, delta_c, half_turn, sign, code, phase, amplitude):
    """store: 4096 (I, Q) signed samples, changed in place; delta_c signed."""
    residual = delta_c + wrap(theta_f + 32768 * half_turn - delta_c)
    for k in range(16):
        sigma = (1 if (code >> k) & 1 else -1) * (-1 if sign else 1) * (-1 if half_turn and k % 2 else 1)
        for t in range(62):
            n = d + 128 * k + t
            if n >= 2048 and not continued:
                continue
            psi = (256 * phase[k] + 128 * offset * dphi * t + 2 * residual * (t - 31)) % (1 << 24)
            q = ((psi + 32768) >> 16) % 256
            weight = amplitude * sigma * chip(t // 2)
            r_re = (weight * COS[q] + 64) >> 7
            r_im = (weight * SIN[q] + 64) >> 7
            address = (base + n) % 4096
            x_re, x_im = store[address]
            store[address] = (clamp(x_re - r_re), clamp(x_im - r_im))
    return store

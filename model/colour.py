"""Colour science in floating point"""

import math

import numpy as np

# PQ system constants (Recommendation ITU-R BT.2100, Table 4)
PQ_M1 = 2610 / 16384
PQ_M2 = 2523 / 4096 * 128
PQ_C1 = 3424 / 4096
PQ_C2 = 2413 / 4096 * 32
PQ_C3 = 2392 / 4096 * 32

# HLG constants (Recommendation ITU-R BT.2100, Table 5)
HLG_A = 0.17883277
HLG_B = 1 - 4 * HLG_A
HLG_C = 0.5 - HLG_A * math.log(4 * HLG_A)

# Linear light is normalized so that 1.0 is the PQ peak of 10,000 cd/m²
PQ_PEAK = 10000.0
HLG_PEAK = 1000.0
SDR_PEAK = 100.0

# HLG system gamma at 1,000 cd/m² nominal peak (Recommendation ITU-R BT.2100, Table 5)
HLG_GAMMA = 1.2


# PQ EOTF and inverse (Recommendation ITU-R BT.2100, Table 4)
def pq_eotf(code):
    code = np.clip(np.asarray(code, dtype=np.float64), 0.0, 1.0)
    power = code ** (1 / PQ_M2)
    return (np.maximum(power - PQ_C1, 0.0) / (PQ_C2 - PQ_C3 * power)) ** (1 / PQ_M1)


def pq_inverse_eotf(light):
    light = np.clip(np.asarray(light, dtype=np.float64), 0.0, 1.0)
    power = light ** PQ_M1
    return ((PQ_C1 + PQ_C2 * power) / (1 + PQ_C3 * power)) ** PQ_M2


# HLG OETF and inverse (Recommendation ITU-R BT.2100, Table 5)
def hlg_oetf(scene):
    scene = np.clip(np.asarray(scene, dtype=np.float64), 0.0, 1.0)
    low = np.sqrt(3 * scene)
    high = HLG_A * np.log(np.maximum(12 * scene - HLG_B, 1e-12)) + HLG_C
    return np.where(scene <= 1 / 12, low, high)


def hlg_inverse_oetf(code):
    code = np.clip(np.asarray(code, dtype=np.float64), 0.0, 1.0)
    low = code * code / 3
    high = (np.exp((code - HLG_C) / HLG_A) + HLG_B) / 12
    return np.where(code <= 0.5, low, high)


# HLG OOTF (Recommendation ITU-R BT.2100, Table 5), full form on RGB triples
def hlg_ootf(scene_rgb, peak=HLG_PEAK):
    scene_rgb = np.asarray(scene_rgb, dtype=np.float64)
    gamma = 1.2 + 0.42 * math.log10(peak / 1000)
    luminance = scene_rgb @ np.array([0.2627, 0.6780, 0.0593])
    gain = np.where(luminance > 0, luminance, 1.0) ** (gamma - 1)
    return (peak / PQ_PEAK) * gain[..., None] * scene_rgb


# Per-channel OOTF approximation used by the curve stages. The luminance term of the OOTF is replaced by
# the channel itself, so each channel can be linearized on its own. Greys come out exact.
def hlg_ootf_channel(scene):
    scene = np.clip(np.asarray(scene, dtype=np.float64), 0.0, 1.0)
    return (HLG_PEAK / PQ_PEAK) * scene ** HLG_GAMMA


def hlg_inverse_ootf_channel(light):
    light = np.clip(np.asarray(light, dtype=np.float64) * (PQ_PEAK / HLG_PEAK), 0.0, 1.0)
    return light ** (1 / HLG_GAMMA)


# HLG as linearized per channel, code to display light and back
def hlg_to_linear(code):
    return hlg_ootf_channel(hlg_inverse_oetf(code))


def linear_to_hlg(light):
    return hlg_oetf(hlg_inverse_ootf_channel(light))


# BT.1886 EOTF and inverse with zero black (Recommendation ITU-R BT.1886, Annex 1)
def bt1886_eotf(code):
    code = np.clip(np.asarray(code, dtype=np.float64), 0.0, 1.0)
    return (SDR_PEAK / PQ_PEAK) * code ** 2.4


def bt1886_inverse_eotf(light):
    light = np.clip(np.asarray(light, dtype=np.float64) * (PQ_PEAK / SDR_PEAK), 0.0, 1.0)
    return light ** (1 / 2.4)


# Primaries and white point (Recommendation ITU-R BT.2020, Table 4, and Recommendation ITU-R BT.709, Part 2)
PRIMARIES = {
    "bt2020": ((0.708, 0.292), (0.170, 0.797), (0.131, 0.046)),
    "bt709": ((0.640, 0.330), (0.300, 0.600), (0.150, 0.060)),
}
WHITE_D65 = (0.3127, 0.3290)


def rgb_to_xyz(primaries):
    columns = np.array([[x / y, 1.0, (1 - x - y) / y] for x, y in PRIMARIES[primaries]]).T
    white_x, white_y = WHITE_D65
    white = np.array([white_x / white_y, 1.0, (1 - white_x - white_y) / white_y])
    return columns * np.linalg.solve(columns, white)


def rgb_to_rgb(source, target):
    return np.linalg.solve(rgb_to_xyz(target), rgb_to_xyz(source))


# ICtCp matrices (Recommendation ITU-R BT.2100, Table 6 and its notes)
RGB2020_TO_LMS = np.array([[1688, 2146, 262], [683, 2951, 462], [99, 309, 3688]]) / 4096
LMS_TO_ICTCP = np.array([[2048, 2048, 0], [6610, -13613, 7003], [17933, -17390, -543]]) / 4096
LMS_TO_RGB2020 = np.linalg.inv(RGB2020_TO_LMS)
ICTCP_TO_LMS = np.linalg.inv(LMS_TO_ICTCP)


def lms_to_target(primaries):
    return rgb_to_rgb("bt2020", primaries) @ LMS_TO_RGB2020


# Transfer functions by coding name, as code to linear and linear to code
TO_LINEAR = {"pq": pq_eotf, "hlg": hlg_to_linear, "bt1886": bt1886_eotf}
FROM_LINEAR = {"pq": pq_inverse_eotf, "hlg": linear_to_hlg, "bt1886": bt1886_inverse_eotf}
OUTPUT_PEAK = {"pq": 1.0, "hlg": HLG_PEAK / PQ_PEAK, "bt1886": SDR_PEAK / PQ_PEAK}


# Full path in floating point, without compression
def rgb_to_ictcp(linear_rgb):
    lms = np.asarray(linear_rgb, dtype=np.float64) @ RGB2020_TO_LMS.T
    return pq_inverse_eotf(lms) @ LMS_TO_ICTCP.T


def ictcp_to_target(ictcp, primaries):
    lms = pq_eotf(np.asarray(ictcp, dtype=np.float64) @ ICTCP_TO_LMS.T)
    return lms @ lms_to_target(primaries).T

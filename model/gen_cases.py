import math
import os
import sys

import numpy as np

import saffron_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASE_DIR = os.path.join(HERE, "..", "tests", "cases")

CASES = {"workload": 240, "partial": 40, "latency": 16, "short": 64}
CASE_SEEDS = {"workload": 101, "partial": 202, "latency": 303, "short": 404}
CONSTANT_SEED = 7
SUBSECTORS_USED = tuple(range(8))

# UNITS
PHI_UNIT = 2 * math.pi / 65536      # rad per phi LSB of the results
PHI_HIT_UNIT = PHI_UNIT / 8         # rad per r-phi hit LSB
RADIUS_UNIT = 0.0625                # mm per LSB of R
RADIUS_REFERENCE = 96.0             # mm, RINV = 2**16 * RADIUS_REFERENCE / R
Z_UNIT = 0.25                       # mm per z LSB of the results
Z_HIT_UNIT = Z_UNIT / 4             # mm per r-z hit LSB

# GEOMETRY (mm)
RPHI_RADII = np.array([150.0, 200.0, 260.0, 330.0, 410.0, 500.0])
RZ_RADII = np.array([175.0, 290.0, 370.0, 455.0])
PIXEL_RADII = (100.0, 130.0)
STAGGER = 1.5                       # mm, alternate cells of a layer
RPHI_RESOLUTION = 0.15              # mm
RZ_RESOLUTION = 2.5                 # mm
STEREO_COUPLING = 0.4               # z reading per unit of local bend r*phi

# Road centres: curvature in 1/mm, phi in rad, cot theta. The last road lies on
# the phi = pi boundary of the binary angle, so that its products, crossings
# and windows saturate instead of wrapping.
ROADS = [
    {"kappa": -1.6e-3, "phi": -0.30, "cot": -0.45},
    {"kappa": -0.9e-3, "phi": -0.21, "cot": -0.15},
    {"kappa": -0.3e-3, "phi": -0.12, "cot": 0.10},
    {"kappa": 0.2e-3, "phi": -0.03, "cot": 0.35},
    {"kappa": 0.7e-3, "phi": 0.06, "cot": -0.30},
    {"kappa": 1.2e-3, "phi": 0.15, "cot": 0.00},
    {"kappa": 1.8e-3, "phi": 0.24, "cot": 0.25},
    {"kappa": -0.15e-3, "phi": math.pi - 0.0005, "cot": 0.50},
]

KAPPA_SPREAD = 0.06e-3
EDGE_QUANTILE = 0.995               # edge just past a road's crossings
ROAD_PIVOT = 330.0                  # mm, radius where a road is narrowest
PHI_SPREAD = 0.006
COT_SPREAD = 0.06
Z0_SIGMA = 12.0
D0_SIGMA = 0.05
DISPLACED_FRACTION = 0.1
DISPLACED_D0_SIGMA = 0.4
WRONG_HIT_FRACTION = 0.12
CHI_CUT_NORMALIZED = 8.0            # on the whitened chi-square, 5 degrees of freedom
CHI_SCALE = 32.0                    # chi-square component LSB per standard deviation


# TRACK MODEL

def phi_at(radius, phi0, kappa, d0):
    s = (kappa * (radius * radius + d0 * d0) / 2 + d0) / (radius * (1 + kappa * d0))
    return phi0 + math.asin(s)


def arc_length(radius, kappa):
    half = kappa * radius / 2
    if abs(half) < 1e-12:
        return radius
    return 2 * math.asin(half) / kappa


def z_at(radius, z0, cot, kappa, stereo):
    return z0 + cot * arc_length(radius, kappa) + stereo * kappa * radius * radius / 2


SCALE_C = 2048 * RADIUS_UNIT / PHI_UNIT
SCALE_PHI0 = 1 / PHI_UNIT
SCALE_D0 = 1 / (RADIUS_REFERENCE * PHI_UNIT)
SCALE_Z0 = 1 / Z_UNIT
SCALE_COT = 4096 * RADIUS_UNIT / Z_UNIT


class Road:
    def __init__(self, ss, centre, rng):
        sign = np.array([(-1) ** (i + ss) for i in range(6)])
        self.ss = ss
        self.kappa = centre["kappa"]
        self.phi = centre["phi"]
        self.cot = centre["cot"]
        self.stereo = STEREO_COUPLING * (1 if ss % 2 else -1)
        self.rphi_radii = RPHI_RADII + STAGGER * sign
        self.rz_radii = RZ_RADII - STAGGER * sign[:4]
        self.x_align = rng.normal(0, 4.0, 6)
        self.z_align = rng.normal(0, 3.0, 4)
        self.x_sigma = RPHI_RESOLUTION / self.rphi_radii / PHI_HIT_UNIT
        self.z_sigma = np.full(4, RZ_RESOLUTION / Z_HIT_UNIT)
        self.x_centre = np.array([phi_at(r, self.phi, self.kappa, 0.0) for r in self.rphi_radii])
        self.z_centre = np.array([z_at(r, 0.0, self.cot, self.kappa, self.stereo) for r in self.rz_radii])

    def hits(self, phi0, kappa, d0, z0, cot):
        phi = np.array([phi_at(r, phi0, kappa, d0) for r in self.rphi_radii])
        z = np.array([z_at(r, z0, cot, kappa, self.stereo) for r in self.rz_radii])
        return phi, z

    def local_x(self, phi):
        return (phi - self.x_centre) / PHI_HIT_UNIT + self.x_align

    def local_z(self, z):
        return (z - self.z_centre) / Z_HIT_UNIT + self.z_align


# LINEARIZED FIT

# Each sub-sector is fitted about its centre track, as in "Development of FTK
# Architecture: A Fast Hardware Track Trigger for the ATLAS Detector" (section
# Track Fitting). The chi-square components project the whitened hits onto an
# orthonormal basis of the residual space.

def residual_basis(jacobian, sigma):
    whitened = jacobian / sigma[:, None]
    left, _, _ = np.linalg.svd(whitened)
    basis = left[:, jacobian.shape[1]:]
    for column in range(basis.shape[1]):
        if basis[np.argmax(np.abs(basis[:, column])), column] < 0:
            basis[:, column] = -basis[:, column]
    return basis.T / sigma[None, :]


def weighted_inverse(jacobian, sigma):
    weight = np.diag(1 / sigma ** 2)
    return np.linalg.solve(jacobian.T @ weight @ jacobian, jacobian.T @ weight)


def road_fit(road):
    """Return rows[p] = (coefficients of the six terms, offset) of the ten
    products and the covariance of (C, phi0, d0, z0, cot), in result units."""
    # R-PHI: parameters (C, phi0, d0) in result units
    centre = np.array([road.kappa * SCALE_C, road.phi * SCALE_PHI0, 0.0])
    scales = np.array([SCALE_C, SCALE_PHI0, SCALE_D0])

    def x_of(p):
        phi, _ = road.hits(p[1] / scales[1], p[0] / scales[0], p[2] / scales[2], 0.0, road.cot)
        return road.local_x(phi)

    jacobian = np.zeros((6, 3))
    steps = (4.0, 4.0, 4.0)
    for column in range(3):
        step = np.zeros(3)
        step[column] = steps[column]
        jacobian[:, column] = (x_of(centre + step) - x_of(centre - step)) / (2 * steps[column])
    gain = weighted_inverse(jacobian, road.x_sigma)
    chi = CHI_SCALE * residual_basis(jacobian, road.x_sigma)
    x0 = x_of(centre)
    rows = {}
    for p, matrix in ((0, gain[0]), (1, gain[1]), (2, gain[2]),
                      (3, chi[0]), (4, chi[1]), (5, chi[2])):
        target = centre[p] if p < 3 else 0.0
        rows[p] = (matrix, target - matrix @ x0)

    # R-Z: parameters (z0, cot), inputs C and CSQ
    c_centre = road.kappa * SCALE_C
    csq_centre = c_centre * c_centre / 32768
    radii = road.rz_radii
    kappa_per_c = 1 / SCALE_C
    kappa2_per_csq = 32768 / SCALE_C ** 2
    jz = np.stack([
        np.full(4, 1 / (SCALE_Z0 * Z_HIT_UNIT)),
        (radii + road.kappa ** 2 * radii ** 3 / 24) / (SCALE_COT * Z_HIT_UNIT),
    ], 1)
    a_c = road.stereo * radii ** 2 / 2 * kappa_per_c / Z_HIT_UNIT
    a_csq = road.cot * radii ** 3 / 24 * kappa2_per_csq / Z_HIT_UNIT
    z_gain = weighted_inverse(jz, road.z_sigma)
    z_chi = CHI_SCALE * residual_basis(jz, road.z_sigma)
    z_centre = np.array([0.0, road.cot * SCALE_COT])
    z_ref = road.z_align
    for p, matrix in ((6, z_gain[0]), (7, z_gain[1]), (8, z_chi[0]), (9, z_chi[1])):
        target = z_centre[p - 6] if p < 8 else 0.0
        k_c = -matrix @ a_c
        k_csq = -matrix @ a_csq
        offset = target - matrix @ z_ref - k_c * c_centre - k_csq * csq_centre
        rows[p] = (np.concatenate([matrix, [k_c, k_csq]]), offset)

    # Covariance by linear propagation of the hit errors
    g = np.zeros((5, 10))
    g[0:3, 0:6] = gain
    d_csq = 2 * c_centre / 32768
    for index, p in ((3, 6), (4, 7)):
        coefficients = rows[p][0]
        g[index, 6:10] = coefficients[0:4]
        g[index, 0:6] = (coefficients[4] + coefficients[5] * d_csq) * gain[0]
    sigma2 = np.concatenate([road.x_sigma ** 2, road.z_sigma ** 2])
    covariance = g @ np.diag(sigma2) @ g.T
    return rows, covariance


def quantize(value):
    k = int(round(value * 32768))
    if not -32768 <= k <= 32767:
        raise ValueError("coefficient %.4f does not fit the 16-bit constant" % value)
    return k


def road_words(road):
    rows, covariance = road_fit(road)
    words = []
    for job in range(model.JOBS):
        product, half = divmod(job, 2)
        coefficients, offset = rows[product]
        k = [quantize(v) for v in coefficients[3 * half:3 * half + 3]]
        o = int(round(offset)) if half == 1 else 0
        words.append(model.pack_constant(k[0], k[1], k[2], o))
    return words, covariance


COV_SCALE = (16, 1, 1, 1, 16)
COV_LAYOUT = [
    [(0, 0), (0, 1), (0, 2), (0, 3)],
    [(0, 4), (1, 1), (1, 2), (1, 3)],
    [(1, 4), (2, 2), (2, 3), (2, 4)],
    [(3, 3), (3, 4), (4, 4), None],
]


# C and cot are stored at 16 times their result LSB, so that the sizer's
# (V01*R) >>> 16 and (V00*r2) >> 16 match the crossing's (C*R) >>> 12.
def covariance_words(covariance, chi_cut, clamped):
    words = []
    for row in COV_LAYOUT:
        word = 0
        for slot, term in enumerate(row):
            if term is None:
                value = chi_cut
                low, high = 0, 65535
            else:
                a, b = term
                value = int(round(covariance[a, b] * COV_SCALE[a] * COV_SCALE[b]))
                low, high = (0, 65535) if a == b else (-32768, 32767)
            if not low <= value <= high:
                clamped.append((term, value))
                value = max(low, min(high, value))
            word |= (value & 0xFFFF) << (16 * slot)
        words.append(word)
    return words


def chi_cut_value():
    return max(0, int(round(CHI_CUT_NORMALIZED * CHI_SCALE * CHI_SCALE / 4096)) - 1)


# TABLES

def build_roads():
    rng = np.random.default_rng(CONSTANT_SEED)
    return [Road(ss, ROADS[ss], rng) for ss in SUBSECTORS_USED]


def sample_track(road, rng):
    kappa = road.kappa + rng.uniform(-KAPPA_SPREAD, KAPPA_SPREAD)
    phi0 = road.phi + rng.uniform(-PHI_SPREAD, PHI_SPREAD) - (kappa - road.kappa) * ROAD_PIVOT / 2
    if rng.random() < DISPLACED_FRACTION:
        d0 = rng.normal(0, DISPLACED_D0_SIGMA)
    else:
        d0 = rng.normal(0, D0_SIGMA)
    z0 = rng.normal(0, Z0_SIGMA)
    cot = road.cot + rng.uniform(-COT_SPREAD, COT_SPREAD)
    return phi0, kappa, d0, z0, cot


def true_crossing(track, layer):
    phi0, kappa, d0, z0, cot = track
    radius = PIXEL_RADII[layer]
    phi = phi_at(radius, phi0, kappa, d0) / PHI_UNIT
    z = (z0 + cot * arc_length(radius, kappa)) / Z_UNIT
    return phi, z


def geometry_registers():
    radius = [int(round(r / RADIUS_UNIT)) for r in PIXEL_RADII]
    rinv = [int(round(65536 * RADIUS_REFERENCE / r)) for r in PIXEL_RADII]
    return radius, rinv


def place_edges(values, roads_of_values, count=7):
    values = np.asarray(values)
    roads_of_values = np.asarray(roads_of_values)
    edges = []
    for road in range(count):
        own = np.sort(values[roads_of_values == road])
        edges.append(int(round(own[int(len(own) * EDGE_QUANTILE)])))
    return sorted(edges)


def build_tables():
    roads = build_roads()
    job_words = {}
    cov_words = {}
    clamped = []
    for road in roads:
        words, covariance = road_words(road)
        job_words[road.ss] = words
        cov_words[road.ss] = covariance_words(covariance, chi_cut_value(), clamped)
    if clamped:
        raise ValueError("covariance terms out of range: %s" % clamped)

    # Ladder and module edges from a reference sample
    radius, rinv = geometry_registers()
    rng = np.random.default_rng(CONSTANT_SEED + 1)
    geometry = {"R": radius, "RINV": rinv, "E": [], "M": []}
    inner_roads = [road for road in roads if abs(road.phi) < 1.0]
    for layer in (0, 1):
        phis = []
        zs = []
        owners = []
        for _ in range(4000):
            index = rng.integers(len(inner_roads))
            phi, z = true_crossing(sample_track(inner_roads[index], rng), layer)
            phis.append(phi)
            zs.append(z)
            owners.append(index)
        geometry["E"].append(place_edges(phis, owners))
        zs = np.sort(zs)
        geometry["M"].append([int(round(zs[len(zs) * j // 8])) for j in range(1, 8)])
    return model.Tables(job_words, cov_words, geometry)


# SEGMENTS

def road_weights():
    weights = np.array([1.0 if abs(centre["phi"]) < 1.0 else 0.35 for centre in ROADS])
    return weights / weights.sum()


def clip_hit(value):
    return int(max(-1024, min(1023, round(value))))


def build_segments(name, tables, truth=None):
    roads = build_roads()
    rng = np.random.default_rng(CASE_SEEDS[name])
    weights = road_weights()
    words = []
    tag = rng.integers(2048)
    for _ in range(CASES[name]):
        road = roads[rng.choice(len(roads), p=weights)]
        track = sample_track(road, rng)
        phi, z = road.hits(track[0], track[1], track[2], track[3], track[4])
        phi = phi + rng.normal(0, RPHI_RESOLUTION, 6) / road.rphi_radii
        z = z + rng.normal(0, RZ_RESOLUTION, 4)
        x = [clip_hit(v) for v in road.local_x(phi)]
        zl = [clip_hit(v) for v in road.local_z(z)]
        wrong = rng.random() < WRONG_HIT_FRACTION
        if wrong:
            hit = rng.integers(10)
            shift = int(rng.choice([-1, 1]) * rng.integers(150, 500))
            if hit < 6:
                x[hit] = clip_hit(x[hit] + shift)
            else:
                zl[hit - 6] = clip_hit(zl[hit - 6] + shift)
        if rng.random() < 0.6:
            tag = (tag + 1) % 2048
        words.append(model.pack_segment(x, zl, road.ss, int(tag)))
        if truth is not None:
            truth.append({"track": track, "wrong": wrong})
    return words


# FILES

HEADER = "// generated by model/gen_cases.py, do not edit"


def mem_lines(words, digits):
    lines = [HEADER, "%0*x" % (digits, len(words))]
    lines.extend("%0*x" % (digits, word) for word in words)
    return "\n".join(lines) + "\n"


def load_words(tables, lanes):
    words = []
    banks = model.bank_images(lanes, tables, SUBSECTORS_USED)
    for bank in range(lanes):
        for address in sorted(a for (b, a) in banks if b == bank):
            base = 0x1000 + 0x1000 * bank + 8 * address
            data = banks[(bank, address)]
            words.append((base << 32) | (data & 0xFFFFFFFF))
            words.append(((base + 4) << 32) | (data >> 32))
    covariance = model.cov_image(tables, SUBSECTORS_USED)
    for address in sorted(covariance):
        base = 0x9000 + 8 * address
        data = covariance[address]
        words.append((base << 32) | (data & 0xFFFFFFFF))
        words.append(((base + 4) << 32) | (data >> 32))
    geometry = tables.geometry
    for layer in (0, 1):
        values = [geometry["R"][layer], geometry["RINV"][layer]]
        values += geometry["E"][layer] + geometry["M"][layer]
        for w, value in enumerate(values):
            words.append(((0xA000 + 0x40 * layer + 4 * w) << 32) | (value & 0xFFFF))
    return words


def case_files(tables):
    files = {}
    for lanes in model.LANE_COUNTS:
        files["load_L%d.mem" % lanes] = mem_lines(load_words(tables, lanes), 12)
    for name in CASES:
        segments = build_segments(name, tables)
        rois, counts = model.run_case(segments, tables)
        files["%s_seg.mem" % name] = mem_lines(segments, 32)
        files["%s_roi.mem" % name] = mem_lines(rois, 16)
        files["%s_count.mem" % name] = mem_lines(counts, 2)
    return files


def write_files(tables):
    os.makedirs(CASE_DIR, exist_ok=True)
    for name, text in case_files(tables).items():
        with open(os.path.join(CASE_DIR, name), "w") as handle:
            handle.write(text)


def compare_files(tables):
    failures = 0
    for name, text in case_files(tables).items():
        path = os.path.join(CASE_DIR, name)
        if not os.path.exists(path):
            print("FAIL %s: missing" % name)
            failures += 1
            continue
        with open(path) as handle:
            if handle.read() != text:
                print("FAIL %s: differs from the model" % name)
                failures += 1
    if not failures:
        print("tests/cases: %d files match the model" % len(case_files(tables)))
    return failures


# STATISTICS

def case_statistics(name, tables):
    truth = []
    segments = build_segments(name, tables, truth)
    stats = {"segments": len(segments), "rois": 0, "flagged": 0, "windows": 0,
             "split": 0, "ladders": set(), "modules": set(), "sat_products": 0,
             "sat_window": 0, "clipped_hits": 0, "wrong": 0, "wrong_flagged": 0,
             "good_flagged": 0, "inside_phi": 0, "inside_z": 0, "max_window": 0}
    for word, record in zip(segments, truth):
        segment = model.unpack_segment(word)
        stats["clipped_hits"] += sum(1 for v in segment["x"] + segment["z"] if v in (-1024, 1023))
        words = tables.job_words[segment["ss"]]
        halves = [model.half_sum(words[j], model.job_terms(j, segment)) for j in range(12)]
        c_value, csq_value = model.curvature_terms(halves[0], halves[1])
        for j in range(12, 20):
            halves.append(model.half_sum(words[j], model.job_terms(j, segment, c_value, csq_value)))
        for p in range(10):
            raw = (halves[2 * p] + halves[2 * p + 1]) >> 15
            if raw != model.sat16(raw):
                stats["sat_products"] += 1
        detail = []
        _, fit, rois = model.process_segment(word, tables, detail)
        stats["rois"] += len(rois)
        stats["flagged"] += fit["chi_flag"]
        if record["wrong"]:
            stats["wrong"] += 1
            stats["wrong_flagged"] += fit["chi_flag"]
        else:
            stats["good_flagged"] += fit["chi_flag"]
        for layer in detail:
            stats["windows"] += 1
            stats["split"] += len(layer["ladders"]) == 2
            stats["ladders"].update((layer["layer"], lad) for lad in layer["ladders"])
            stats["modules"].update((layer["layer"], m) for m in (layer["first"], layer["last"]))
            stats["max_window"] = max(stats["max_window"], 2 * layer["hw_phi"])
            for key in ("phi", "z"):
                raw_lo = layer[key] - layer["hw_" + key]
                raw_hi = layer[key] + layer["hw_" + key]
                if raw_lo != model.sat16(raw_lo) or raw_hi != model.sat16(raw_hi):
                    stats["sat_window"] += 1
            if not record["wrong"]:
                phi, z = true_crossing(record["track"], layer["layer"])
                stats["inside_phi"] += layer["phi_lo"] <= phi <= layer["phi_hi"]
                stats["inside_z"] += layer["z_lo"] <= z <= layer["z_hi"]
    return stats


def print_statistics(tables):
    print("case      segs  ROIs  flag%  split%  ladders  modules  sat(prod/win)  clipped  cover(phi/z)")
    for name in CASES:
        s = case_statistics(name, tables)
        good_windows = 2 * (s["segments"] - s["wrong"])
        print("%-8s %5d %5d  %5.1f  %6.1f  %7d  %7d  %6d/%-6d  %7d  %5.1f/%.1f" % (
            name, s["segments"], s["rois"], 100.0 * s["flagged"] / s["segments"],
            100.0 * s["split"] / s["windows"], len(s["ladders"]), len(s["modules"]),
            s["sat_products"], s["sat_window"], s["clipped_hits"],
            100.0 * s["inside_phi"] / max(1, good_windows), 100.0 * s["inside_z"] / max(1, good_windows)))
        print("          flagged: %d of %d with a wrong hit, %d of %d others" % (
            s["wrong_flagged"], s["wrong"], s["good_flagged"], s["segments"] - s["wrong"]))
    geometry = tables.geometry
    for layer in (0, 1):
        widths = np.diff(geometry["E"][layer])
        print("layer %d: R %d RINV %d, ladder edges %s (narrowest inner ladder %d)" % (
            layer, geometry["R"][layer], geometry["RINV"][layer], geometry["E"][layer], widths.min()))
        print("         module edges %s" % geometry["M"][layer])


def main():
    tables = build_tables()
    write_files(tables)
    print_statistics(tables)
    return 0


if __name__ == "__main__":
    sys.exit(main())

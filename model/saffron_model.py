import math
import os
import sys

LANE_COUNTS = (5, 6, 7, 8)
JOBS = 20
CURVATURE_JOBS = (13, 15, 17, 19)
LANE_CYCLE_LIMIT = 72
LANE_PIPELINE = 3  # half sum leaves a lane three cycles after its last term
C_NEEDED_CYCLE = 10


# NUMBER FORMATS

def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


# SEGMENT WORD

def unpack_segment(word):
    x = [signed(field(word, 11 * i, 11), 11) for i in range(6)]
    z = [signed(field(word, 66 + 11 * i, 11), 11) for i in range(4)]
    return {
        "x": x,
        "z": z,
        "ss": field(word, 110, 7),
        "tag": field(word, 117, 11),
    }


def pack_segment(x, z, ss, tag):
    word = 0
    for i, value in enumerate(x):
        word |= (value & 0x7FF) << (11 * i)
    for i, value in enumerate(z):
        word |= (value & 0x7FF) << (66 + 11 * i)
    word |= (ss & 0x7F) << 110
    word |= (tag & 0x7FF) << 117
    return word


# CONSTANT WORDS

def pack_constant(k0, k1, k2, offset):
    word = 0
    for i, value in enumerate((k0, k1, k2, offset)):
        if not -32768 <= value <= 32767:
            raise ValueError("constant field out of 16 bits: %d" % value)
        word |= (value & 0xFFFF) << (16 * i)
    return word


def unpack_constant(word):
    return [signed(field(word, 16 * i, 16), 16) for i in range(4)]


# JOB ARITHMETIC

# Linearized fit after "Development of FTK Architecture: A Fast Hardware Track
# Trigger for the ATLAS Detector" (section Track Fitting). Every parameter and
# chi-square component is a scalar product of the hits with per-sector
# constants, plus an offset.

def job_terms(job, segment, c_value=None, csq_value=None):
    product, half = divmod(job, 2)
    if product < 6:
        return segment["x"][3 * half:3 * half + 3]
    if half == 0:
        return segment["z"][0:3]
    return [segment["z"][3], c_value, csq_value]


def half_sum(word, terms):
    k0, k1, k2, offset = unpack_constant(word)
    t0, t1, t2 = terms
    return (offset << 15) + k0 * t0 + k1 * t1 + k2 * t2


def product_result(h0, h1):
    return sat16((h0 + h1) >> 15)


def curvature_terms(h0, h1):
    c_value = product_result(h0, h1)
    csq_value = min(32767, (c_value * c_value) >> 15)
    return c_value, csq_value


def chi_square(q):
    return sum(value * value for value in q)


def finish_fit(results, cov_words):
    q = [results[p] for p in (3, 4, 5, 8, 9)]
    chi2 = chi_square(q)
    chi_cut = field(cov_words[3], 48, 16)
    return {
        "c": results[0],
        "phi0": results[1],
        "d0": results[2],
        "z0": results[6],
        "cot": results[7],
        "q": q,
        "chi2": chi2,
        "chi_flag": int((chi2 >> 12) > chi_cut),
    }


def fit_segment(segment, job_words, cov_words):
    """Plain fit: job_words[j] is the constant word of job j for this sub-sector."""
    halves = [None] * JOBS
    for job in range(12):
        halves[job] = half_sum(job_words[job], job_terms(job, segment))
    c_value, csq_value = curvature_terms(halves[0], halves[1])
    for job in range(12, JOBS):
        terms = job_terms(job, segment, c_value, csq_value)
        halves[job] = half_sum(job_words[job], terms)
    results = [product_result(halves[2 * p], halves[2 * p + 1]) for p in range(10)]
    return finish_fit(results, cov_words)


# EXTRAPOLATION AND LOOKUP

def edge_count(value, edges):
    return sum(1 for edge in edges if value >= edge)


def extrapolate(fit, geometry, layer):
    radius = geometry["R"][layer]
    rinv = geometry["RINV"][layer]
    phi = sat16(fit["phi0"] + ((fit["c"] * radius) >> 12) + ((fit["d0"] * rinv) >> 16))
    z = sat16(fit["z0"] + ((fit["cot"] * radius) >> 12))
    return phi, z


# ROI SIZING

def cov_terms(cov_words):
    raw = [field(cov_words[w], 16 * i, 16) for w in range(4) for i in range(4)]
    names = ("V00", "V01", "V02", "V03", "V04", "V11", "V12", "V13",
             "V14", "V22", "V23", "V24", "V33", "V34", "V44", "chi_cut")
    unsigned_terms = ("V00", "V11", "V22", "V33", "V44", "chi_cut")
    terms = {}
    for name, value in zip(names, raw):
        terms[name] = value if name in unsigned_terms else signed(value, 16)
    return terms


def half_widths(cov_words, geometry, layer):
    v = cov_terms(cov_words)
    radius = geometry["R"][layer]
    r2 = (radius * radius) >> 16
    var_phi = max(0, v["V11"] + 2 * ((v["V01"] * radius) >> 16) + ((v["V00"] * r2) >> 16))
    var_z = max(0, v["V33"] + 2 * ((v["V34"] * radius) >> 16) + ((v["V44"] * r2) >> 16))
    return 3 * math.isqrt(var_phi), 3 * math.isqrt(var_z)


# ROI FORMATTING

def pack_roi(flag, tag, layer, ladder, first, last, phi_lo, phi_hi, z_lo, z_hi):
    word = flag << 63
    word |= (tag & 0x7FF) << 52
    word |= layer << 51
    word |= ladder << 48
    word |= first << 45
    word |= last << 42
    word |= ((phi_lo & 0xFFFF) >> 6) << 32
    word |= ((phi_hi & 0xFFFF) >> 6) << 22
    word |= ((z_lo & 0xFFFF) >> 5) << 11
    word |= (z_hi & 0xFFFF) >> 5
    return word


def unpack_roi(word):
    return {
        "flag": field(word, 63, 1),
        "tag": field(word, 52, 11),
        "layer": field(word, 51, 1),
        "ladder": field(word, 48, 3),
        "first": field(word, 45, 3),
        "last": field(word, 42, 3),
        "phi_lo": signed(field(word, 32, 10), 10) << 6,
        "phi_hi": signed(field(word, 22, 10), 10) << 6,
        "z_lo": signed(field(word, 11, 11), 11) << 5,
        "z_hi": signed(field(word, 0, 11), 11) << 5,
    }


def format_rois(segment, fit, cov_words, geometry, detail=None):
    rois = []
    for layer in (0, 1):
        phi, z = extrapolate(fit, geometry, layer)
        hw_phi, hw_z = half_widths(cov_words, geometry, layer)
        phi_lo = sat16(phi - hw_phi)
        phi_hi = sat16(phi + hw_phi)
        z_lo = sat16(z - hw_z)
        z_hi = sat16(z + hw_z)
        lad_lo = edge_count(phi_lo, geometry["E"][layer])
        lad_hi = edge_count(phi_hi, geometry["E"][layer])
        first = edge_count(z_lo, geometry["M"][layer])
        last = edge_count(z_hi, geometry["M"][layer])
        ladders = [lad_lo] if lad_lo == lad_hi else [lad_lo, lad_hi]
        for ladder in ladders:
            rois.append(pack_roi(fit["chi_flag"], segment["tag"], layer, ladder,
                                 first, last, phi_lo, phi_hi, z_lo, z_hi))
        if detail is not None:
            detail.append({
                "layer": layer, "phi": phi, "z": z, "hw_phi": hw_phi, "hw_z": hw_z,
                "phi_lo": phi_lo, "phi_hi": phi_hi, "z_lo": z_lo, "z_hi": z_hi,
                "ladders": ladders, "first": first, "last": last,
            })
    return rois


# TABLES

class Tables:
    """Constants of the sub-sectors in use, and the geometry table.

    job_words[ss][j] is the 64-bit constant word of job j, cov_words[ss][w]
    the covariance word w, geometry holds R, RINV, E and M per layer.
    """

    def __init__(self, job_words, cov_words, geometry):
        self.job_words = job_words
        self.cov_words = cov_words
        self.geometry = geometry


def process_segment(word, tables, detail=None):
    segment = unpack_segment(word)
    ss = segment["ss"]
    fit = fit_segment(segment, tables.job_words[ss], tables.cov_words[ss])
    rois = format_rois(segment, fit, tables.cov_words[ss], tables.geometry, detail)
    return segment, fit, rois


def run_case(segment_words, tables):
    rois = []
    counts = []
    for word in segment_words:
        _, _, segment_rois = process_segment(word, tables)
        rois.extend(segment_rois)
        counts.append(len(segment_rois))
    return rois, counts


# JOB TABLE

PREVIOUS = "previous"

JOB_TABLE = {
    5: [
        [0, 1, 2, 3, 4],
        [5, 6, 7, 8, 9],
        [10, 11, 12, 14, 16],
        [13, 15, 17, 19, 18],
    ],
    6: [
        [0, 1, 2, 3, 4, 5],
        [6, 7, 8, 9, 10, 11],
        [12, 14, 16, 18, None, None],
        [13, 15, 17, 19, None, None],
    ],
    7: [
        [0, 1, (PREVIOUS, 13), (PREVIOUS, 15), (PREVIOUS, 17), (PREVIOUS, 19), 2],
        [3, 4, 5, 6, 7, 8, 9],
        [10, 11, 12, 14, 16, 18, None],
    ],
    8: [
        [0, 1, (PREVIOUS, 13), (PREVIOUS, 15), (PREVIOUS, 17), (PREVIOUS, 19), 2, 3],
        [4, 5, 6, 7, 8, 9, 10, 11],
        [12, 14, 16, 18, None, None, None, None],
    ],
}


def job_slots(lanes):
    """Where each job of a segment runs.

    Returns {job: (lane, round, bank round address, segment offset)}; a
    curvature job at 7 and 8 lanes runs in round 0 of the next segment
    (offset 1) and reads round address 0 of its own segment's sub-sector.
    """
    slots = {}
    for round_index, row in enumerate(JOB_TABLE[lanes]):
        if len(row) != lanes:
            raise ValueError("row %d of the %d-lane table has %d slots" % (round_index, lanes, len(row)))
        for lane, entry in enumerate(row):
            if entry is None:
                continue
            if isinstance(entry, tuple):
                job = entry[1]
                offset = 1
            else:
                job = entry
                offset = 0
            if job in slots:
                raise ValueError("job %d appears twice at %d lanes" % (job, lanes))
            slots[job] = (lane, round_index, round_index, offset)
    return slots


def cycles_per_segment(lanes):
    return 3 * len(JOB_TABLE[lanes])


def check_job_table(lanes):
    errors = []
    slots = job_slots(lanes)
    if sorted(slots) != list(range(JOBS)):
        errors.append("jobs run once per segment: got %s" % sorted(slots))

    # Bank words per sub-sector
    addresses = {}
    for job, (lane, _, address, _) in slots.items():
        key = (lane, address)
        if key in addresses:
            errors.append("lane %d round address %d holds jobs %d and %d"
                          % (lane, address, addresses[key], job))
        addresses[key] = job
    for lane in range(lanes):
        used = [a for (l, a) in addresses if l == lane]
        if len(used) > 4 or any(a > 3 for a in used):
            errors.append("lane %d bank needs round addresses %s" % (lane, sorted(used)))

    # Curvature margin
    cycles = cycles_per_segment(lanes)
    c_ready = max(3 * slots[j][1] + 3 + LANE_PIPELINE for j in (0, 1))
    if C_NEEDED_CYCLE - c_ready < 4:
        errors.append("C leaves the lanes at cycle %d, needed at %d" % (c_ready, C_NEEDED_CYCLE))
    for job in range(JOBS):
        lane, round_index, _, offset = slots[job]
        start = offset * cycles + 3 * round_index
        if job in CURVATURE_JOBS:
            if start < 9:
                errors.append("curvature job %d starts at cycle %d" % (job, start))
            if start + 1 != C_NEEDED_CYCLE:
                errors.append("curvature job %d takes C at cycle %d" % (job, start + 1))
        elif offset:
            errors.append("job %d runs in the next segment" % job)
    if lanes * cycles > LANE_CYCLE_LIMIT:
        errors.append("%d lane-cycles exceed %d" % (lanes * cycles, LANE_CYCLE_LIMIT))
    return errors


def bank_images(lanes, tables, subsectors):
    """Lane bank contents {(lane, address): word} for the given sub-sectors."""
    image = {}
    for ss in subsectors:
        for job, (lane, _, round_address, _) in job_slots(lanes).items():
            image[(lane, 4 * ss + round_address)] = tables.job_words[ss][job]
    return image


def cov_image(tables, subsectors):
    image = {}
    for ss in subsectors:
        for w in range(4):
            image[4 * ss + w] = tables.cov_words[ss][w]
    return image


# SCHEDULED FIT

def run_scheduled(segment_words, banks, cov_words, geometry, lanes):
    """Issue back-to-back segments through the job table, reading constants only
    from the lane bank contents {(lane, address): word}, and return the ROIs
    and counts in output order."""
    cycles = cycles_per_segment(lanes)
    rounds = JOB_TABLE[lanes]
    segments = [unpack_segment(word) for word in segment_words]
    halves = [[None] * JOBS for _ in segments]
    c_terms = [None] * len(segments)
    c_cycle = [None] * len(segments)

    # One more segment slot issues the curvature jobs of the last segment
    slot_count = len(segments) + (1 if lanes >= 7 else 0)
    for slot in range(slot_count):
        start = slot * cycles
        for round_index, row in enumerate(rounds):
            for lane, entry in enumerate(row):
                if entry is None:
                    continue
                if isinstance(entry, tuple):
                    owner = slot - 1
                    job = entry[1]
                else:
                    owner = slot
                    job = entry
                if owner < 0 or owner >= len(segments):
                    continue
                segment = segments[owner]
                word = banks[(lane, 4 * segment["ss"] + round_index)]
                issue = start + 3 * round_index
                if job in CURVATURE_JOBS:
                    if c_cycle[owner] is None or c_cycle[owner] + 4 > issue + 1:
                        raise RuntimeError("C of segment %d is late for job %d" % (owner, job))
                    c_value, csq_value = c_terms[owner]
                    terms = job_terms(job, segment, c_value, csq_value)
                else:
                    terms = job_terms(job, segment)
                halves[owner][job] = half_sum(word, terms)
                if job in (0, 1) and halves[owner][0] is not None and halves[owner][1] is not None:
                    c_terms[owner] = curvature_terms(halves[owner][0], halves[owner][1])
                    c_cycle[owner] = issue + 3 + LANE_PIPELINE

    rois = []
    counts = []
    for index, segment in enumerate(segments):
        if any(h is None for h in halves[index]):
            raise RuntimeError("segment %d misses jobs at %d lanes" % (index, lanes))
        results = [product_result(halves[index][2 * p], halves[index][2 * p + 1]) for p in range(10)]
        segment_cov = cov_words[segment["ss"]]
        fit = finish_fit(results, segment_cov)
        segment_rois = format_rois(segment, fit, segment_cov, geometry)
        rois.extend(segment_rois)
        counts.append(len(segment_rois))
    return rois, counts


# VECTOR FILES

def read_mem(path):
    """Words of a $readmemh file whose first word is the count of the rest."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if not words or words[0] != len(words) - 1:
        raise ValueError("%s: count word does not match the file" % path)
    return words[1:]


def apply_load(words, lanes):
    """Replay the AXI writes of a load file into lane banks, covariance words
    and the geometry table."""
    banks = {}
    cov_words = {}
    geometry = {"R": [0, 0], "RINV": [0, 0], "E": [[0] * 7, [0] * 7], "M": [[0] * 7, [0] * 7]}
    staged = None
    for word in words:
        address = word >> 32
        data = word & 0xFFFFFFFF
        if 0x1000 <= address < 0xA000:
            offset = address & 0xFFF
            if offset % 8 == 0:
                staged = data
                continue
            full = (data << 32) | staged
            if address >= 0x9000:
                ss, w = divmod(offset // 8, 4)
                cov_words.setdefault(ss, [0, 0, 0, 0])[w] = full
            else:
                bank = (address >> 12) - 1
                if bank >= lanes:
                    raise ValueError("write to lane bank %d at %d lanes" % (bank, lanes))
                banks[(bank, offset // 8)] = full
        elif 0xA000 <= address < 0xA080:
            layer, w = divmod((address - 0xA000) // 4, 16)
            value = data & 0xFFFF
            if w == 0:
                geometry["R"][layer] = value
            elif w == 1:
                geometry["RINV"][layer] = value
            elif w < 9:
                geometry["E"][layer][w - 2] = signed(value, 16)
            else:
                geometry["M"][layer][w - 9] = signed(value, 16)
        else:
            raise ValueError("load write outside the memories: %04x" % address)
    return banks, cov_words, geometry


# SELF-CHECK

def self_check(case_dir, case_names):
    failures = 0
    for lanes in LANE_COUNTS:
        errors = check_job_table(lanes)
        for error in errors:
            print("FAIL %d lanes: %s" % (lanes, error))
        failures += len(errors)
        cycles = cycles_per_segment(lanes)
        print("%d lanes: %d rounds, %d cycles, %d lane-cycles, job table %s"
              % (lanes, len(JOB_TABLE[lanes]), cycles, lanes * cycles, "ok" if not errors else "FAILED"))

    loads = {}
    for lanes in LANE_COUNTS:
        loads[lanes] = apply_load(read_mem(os.path.join(case_dir, "load_L%d.mem" % lanes)), lanes)

    for name in case_names:
        segments = read_mem(os.path.join(case_dir, "%s_seg.mem" % name))
        expected_rois = read_mem(os.path.join(case_dir, "%s_roi.mem" % name))
        expected_counts = read_mem(os.path.join(case_dir, "%s_count.mem" % name))
        mismatched = []
        for lanes in LANE_COUNTS:
            banks, cov_words, geometry = loads[lanes]
            rois, counts = run_scheduled(segments, banks, cov_words, geometry, lanes)
            if rois != expected_rois or counts != expected_counts:
                mismatched.append(lanes)
                wrong = sum(1 for a, b in zip(rois, expected_rois) if a != b)
                print("FAIL %s at %d lanes: %d of %d ROIs differ from %s_roi.mem, counts %s"
                      % (name, lanes, wrong + abs(len(rois) - len(expected_rois)), len(expected_rois),
                         name, "match" if counts == expected_counts else "differ"))
        failures += len(mismatched)
        if not mismatched:
            print("%s: %d segments, %d ROIs, identical at %s lanes"
                  % (name, len(segments), len(expected_rois), ", ".join(str(n) for n in LANE_COUNTS)))
    return failures


def main():
    import gen_cases

    failures = 0
    try:
        failures += gen_cases.compare_files(gen_cases.build_tables())
        failures += self_check(gen_cases.CASE_DIR, gen_cases.CASES)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print("FAIL %s" % error)
        failures += 1
    if failures:
        print("self-check FAILED: %d problems" % failures)
        return 1
    print("self-check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

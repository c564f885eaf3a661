# Core settings and register defaults

from dataclasses import dataclass, asdict

VARIANTS = {"range": 0, "fast": 1}
POSITIONS = {"range": 160, "fast": 120}

# Example calibration for a 50 mm baseline and a 600 px focal length on the
# matching grid, with the reference plane at 3 m. Depth in mm is
# 16*f*b / (dsub + 16*f*b/3000), so position 0 reads 3,000 mm and
# position 159 reads 177 mm.
DEPTH_A = 16 * 600 * 50
DEPTH_B = 16 * 600 * 50 // 3000

# Thresholds chosen on the generated scenes in tests/cases, where they keep
# the correct pixels and remove those in shadows and at steps.
TEXTURE_MIN = 16000
NCC_MIN = 81
CONFIDENCE_MIN = 16
REGION_MIN = 12


@dataclass
class Config:
    depth_a: int = DEPTH_A
    depth_b: int = DEPTH_B
    texture_min: int = TEXTURE_MIN
    ncc_min: int = NCC_MIN
    confidence_min: int = CONFIDENCE_MIN
    region_min: int = REGION_MIN
    depth_enable: bool = True

    def registers(self):
        # Register writes that put the core into this configuration
        return {
            0x020: self.depth_a & 0xFFFFFFFF,
            0x024: self.depth_b & 0xFFFF,
            0x028: self.texture_min & 0x1FFFFF,
            0x02C: self.ncc_min & 0xFF,
            0x030: self.confidence_min & 0xFF,
            0x034: self.region_min & 0x1F,
        }

    def as_dict(self):
        return asdict(self)

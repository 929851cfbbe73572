#include "tsdf_model.h"

__extension__ typedef __int128 wide_t;

/* floor shift, independent of how the compiler shifts negative numbers */
static wide_t shift_floor(wide_t x, int bits)
{
  return x >= 0 ? x >> bits : ~(~x >> bits);
}

static int32_t wrap32(wide_t x)
{
  uint32_t low = (uint32_t)x;

  if (low >= 0x80000000u)
    return (int32_t)(low - 0x80000000u) - 0x7FFFFFFF - 1;
  return (int32_t)low;
}

int32_t tsdf_cvt(uint32_t fp32, int frac)
{
  int negative = (fp32 >> 31) & 1;
  int exponent = (fp32 >> 23) & 0xFF;
  uint32_t mantissa = fp32 & 0x7FFFFF;
  int shift;
  uint64_t magnitude;

  /* zero, denormal, NaN, infinity */
  if (exponent == 0)
    return 0;
  if (exponent == 255) {
    if (mantissa != 0)
      return 0;
    return negative ? INT32_MIN : INT32_MAX;
  }

  /* value = (2^23 + mantissa) 2^(exponent - 150) */
  mantissa |= 0x800000;
  shift = exponent - 150 + frac;
  if (shift >= 40)
    return negative ? INT32_MIN : INT32_MAX;
  if (shift >= 0)
    magnitude = (uint64_t)mantissa << shift;
  else if (shift > -32)
    magnitude = mantissa >> -shift;
  else
    magnitude = 0;

  /* saturate */
  if (negative) {
    if (magnitude >= 0x80000000u)
      return INT32_MIN;
    return -(int32_t)magnitude;
  }
  if (magnitude > 0x7FFFFFFFu)
    return INT32_MAX;
  return (int32_t)magnitude;
}

void tsdf_frame_constants(const uint32_t words[CFG_WORDS], tsdf_frame_t *frame)
{
  wide_t r[3][3];
  wide_t t[3];
  wide_t fx, fy, cx, cy, s, mu, inv, band;
  int row, c;

  /* conversion */
  for (row = 0; row < 3; row++)
    for (c = 0; c < 3; c++)
      r[row][c] = tsdf_cvt(words[CFG_R00 + 3 * row + c], 30);
  for (c = 0; c < 3; c++)
    t[c] = tsdf_cvt(words[CFG_T0 + c], 20);
  fx = tsdf_cvt(words[CFG_FX], 12);
  fy = tsdf_cvt(words[CFG_FY], 12);
  cx = tsdf_cvt(words[CFG_CX], 12);
  cy = tsdf_cvt(words[CFG_CY], 12);
  s = tsdf_cvt(words[CFG_VOXEL], 28);
  mu = tsdf_cvt(words[CFG_MU], 12);
  if (mu < 1)
    mu = 1;
  if (mu > 32767)
    mu = 32767;

  /* voxel steps */
  for (c = 0; c < 3; c++) {
    wide_t kz = r[2][c];
    wide_t ku = shift_floor(fx * r[0][c] + cx * r[2][c], 30);
    wide_t kv = shift_floor(fy * r[1][c] + cy * r[2][c], 30);

    frame->step_z[c] = wrap32(shift_floor(s * kz, 38));
    frame->step_u[c] = wrap32(shift_floor(s * ku, 28));
    frame->step_v[c] = wrap32(shift_floor(s * kv, 28));
  }

  /* translation */
  frame->origin_z0 = (int32_t)t[2];
  frame->origin_u0 = wrap32(shift_floor(fx * t[0] + cx * t[2], 20));
  frame->origin_v0 = wrap32(shift_floor(fy * t[1] + cy * t[2], 20));

  /* truncation and band */
  inv = ((wide_t)1 << 18) / mu;
  band = shift_floor(shift_floor(s, 16) * inv, 5);
  if (band > 65535)
    band = 65535;

  /* A negative voxel edge gives a negative band, which no |D'| is below, so
     clamping it at 0 keeps the behaviour and fits the 16-bit field. */
  if (band < 0)
    band = 0;

  frame->znear = tsdf_cvt(words[CFG_ZNEAR], 20);
  frame->mu = (int32_t)mu;
  frame->inv = (int32_t)inv;
  frame->band = (int32_t)band;
}

static int32_t sign_extend9(int value)
{
  return (int32_t)(((unsigned)value & 511u) ^ 256u) - 256;
}

void tsdf_origin(const tsdf_frame_t *frame, int bx, int by, int bz,
                 int32_t *z, int32_t *nu, int32_t *nv)
{
  wide_t gx = 8 * sign_extend9(bx);
  wide_t gy = 8 * sign_extend9(by);
  wide_t gz = 8 * sign_extend9(bz);

  *z = wrap32(frame->origin_z0 + frame->step_z[0] * gx + frame->step_z[1] * gy +
              frame->step_z[2] * gz);
  *nu = wrap32(frame->origin_u0 + frame->step_u[0] * gx + frame->step_u[1] * gy +
               frame->step_u[2] * gz);
  *nv = wrap32(frame->origin_v0 + frame->step_v[0] * gx + frame->step_v[1] * gy +
               frame->step_v[2] * gz);
}

uint16_t tsdf_hash(unsigned bx, unsigned by, unsigned bz)
{
  bx &= 511;
  by &= 511;
  bz &= 511;
  return (uint16_t)((bx ^ (by << 3) ^ (bz << 6) ^ (by >> 8) ^ (bz >> 5)) & 2047);
}

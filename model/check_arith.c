#include <stdio.h>
#include <string.h>

#include "tsdf_model.h"

static int failures;

static void expect(const char *name, long long got, long long want)
{
  if (got != want) {
    printf("FAIL %s: got %lld, expected %lld\n", name, got, want);
    failures++;
  }
}

static uint32_t float_bits(float value)
{
  uint32_t bits;

  memcpy(&bits, &value, sizeof bits);
  return bits;
}

/* frame with MU = 163 (0.04 m), INV = 1608, BAND = 2010, ZNEAR = 0.3 m */
static void test_frame(tsdf_frame_t *frame)
{
  uint32_t words[CFG_WORDS];
  int n;

  for (n = 0; n < CFG_WORDS; n++)
    words[n] = 0;
  words[CFG_R00] = float_bits(1.0f);
  words[CFG_R11] = float_bits(1.0f);
  words[CFG_R22] = float_bits(1.0f);
  words[CFG_FX] = float_bits(500.0f);
  words[CFG_FY] = float_bits(500.0f);
  words[CFG_CX] = float_bits(320.0f);
  words[CFG_CY] = float_bits(240.0f);
  words[CFG_VOXEL] = float_bits(0.01f);
  words[CFG_MU] = float_bits(0.04f);
  words[CFG_ZNEAR] = float_bits(0.3f);
  tsdf_frame_constants(words, frame);
}

int main(void)
{
  tsdf_frame_t frame;
  tsdf_proj_t proj;
  int lead, near;
  uint16_t zm;
  uint32_t word;
  int32_t z, nu, nv;
  unsigned m;

  /* seed table */
  expect("SEED[0]", tsdf_seed(0), 4064);
  expect("SEED[63]", tsdf_seed(63), 2056);
  expect("SEED[1]", tsdf_seed(1), 4002);

  /* conversion */
  expect("cvt(1.0, 30)", tsdf_cvt(0x3F800000, 30), 1073741824);
  expect("cvt(-1.0, 30)", tsdf_cvt(0xBF800000, 30), -1073741824);
  expect("cvt(2.0, 30)", tsdf_cvt(0x40000000, 30), 2147483647);
  expect("cvt(-2.0, 30)", tsdf_cvt(0xC0000000, 30), -2147483647LL - 1);
  expect("cvt(0.3, 20)", tsdf_cvt(0x3E99999A, 20), 314572);
  expect("cvt(-0.3, 20)", tsdf_cvt(0xBE99999A, 20), -314572);
  expect("cvt(NaN)", tsdf_cvt(0x7FC00000, 12), 0);
  expect("cvt(-inf)", tsdf_cvt(0xFF800000, 12), -2147483647LL - 1);
  expect("cvt(denormal)", tsdf_cvt(0x00000001, 30), 0);

  /* frame constants */
  test_frame(&frame);
  expect("MU", frame.mu, 163);
  expect("INV", frame.inv, 1608);
  expect("BAND", frame.band, 2010);
  expect("CU[0]", frame.step_u[0], 20479);
  expect("CU[2]", frame.step_u[2], 13107);
  expect("ZNEAR", frame.znear, 314572);

  /* reciprocal of 1.0 m */
  expect("recip(2^20)", tsdf_recip(1 << 20, &lead), 32766);
  expect("L(2^20)", lead, 20);
  expect("recip(1)", tsdf_recip(1, &lead), 32766);
  expect("L(1)", lead, 0);
  for (m = 1u << 15; m < 1u << 16; m++) {
    uint32_t r1 = tsdf_recip((int32_t)m, &lead);

    if (r1 < 16384 || r1 > 32768)
      expect("recip range", r1, 0);
  }

  /* a point on the optical axis at 1.0 m lands in column 319, not 320 */
  tsdf_project(&frame, 1 << 20, 320 << 12, 240 << 12, 300, 230, &proj);
  expect("axis inside", proj.inside, 1);
  expect("axis pix", proj.pix, 32 * 9 + 19);
  expect("axis Z12", proj.z12, 4096);

  /* near limit, one below and exactly at ZNEAR */
  tsdf_project(&frame, 314571, 320 * 314571 >> 8, 240 * 314571 >> 8, 300, 230, &proj);
  expect("below ZNEAR", proj.inside, 0);
  tsdf_project(&frame, 314572, 320 * 314572 >> 8, 240 * 314572 >> 8, 300, 230, &proj);
  expect("at ZNEAR", proj.inside, 1);

  /* window edges */
  tsdf_project(&frame, 1 << 20, 320 << 12, 240 << 12, 288, 208, &proj);
  expect("last column", proj.inside, 1);
  expect("last pix", proj.pix, 1023);
  tsdf_project(&frame, 1 << 20, 320 << 12, 240 << 12, 287, 208, &proj);
  expect("past the window", proj.inside, 0);
  tsdf_project(&frame, 1 << 20, -(1 << 12), 240 << 12, 0, 208, &proj);
  expect("negative column", proj.inside, 0);

  /* first sample of an empty voxel */
  word = tsdf_update(&frame, 4196, 4096, 0, &near, &zm);
  expect("sample word", word, 0x00012742);
  expect("sample near", near, 0);

  /* sample clipped at MU (16381, not 16384), spare bits kept */
  word = tsdf_update(&frame, 9000, 4096, 0xA5000000, &near, &zm);
  expect("clipped word", word, 0xA5013FFD);

  /* far behind the surface and no measurement */
  word = tsdf_update(&frame, 4096 - 164, 4096, 0x12345678, &near, &zm);
  expect("behind", word, 0x12345678);
  word = tsdf_update(&frame, 0, 4096, 0x00010005, &near, &zm);
  expect("no depth", word, 0x00010005);

  /* ties go to even */
  word = tsdf_update(&frame, 4096, 4096, 0x00010001, &near, &zm);
  expect("tie 0.5", word, 0x00020000);
  word = tsdf_update(&frame, 4096, 4096, 0x00010003, &near, &zm);
  expect("tie 1.5", word, 0x00020002);
  word = tsdf_update(&frame, 4096, 4096, 0x0001FFFF, &near, &zm);
  expect("tie -0.5", word, 0x00020000);
  word = tsdf_update(&frame, 4096, 4096, 0x0001FFFD, &near, &zm);
  expect("tie -1.5", word, 0x0002FFFE);
  expect("tie near", near, 1);
  expect("tie ZM", zm, 4096);

  /* saturated weight and extreme distance */
  word = tsdf_update(&frame, 4096 + 163, 4096, 0x00FF8000, &near, &zm);
  expect("W 255", word, 0x00FF80C0);

  /* brick origin and hash */
  tsdf_origin(&frame, 1, -1, 2, &z, &nu, &nv);
  expect("origin Z", z, 16 * frame.step_z[2]);
  expect("origin NU", nu, 8 * frame.step_u[0] + 16 * frame.step_u[2]);
  expect("hash(1,0,0)", tsdf_hash(1, 0, 0), 1);
  expect("hash(0,-1,0)", tsdf_hash(0, (unsigned)-1, 0), 2041);
  expect("hash(0,0,-1)", tsdf_hash(0, 0, (unsigned)-1), 1999);

  if (failures) {
    printf("check_arith: %d failures\n", failures);
    return 1;
  }
  printf("check_arith: all checks pass\n");
  return 0;
}

// Unit test of tsdf_fp32_convert against tsdf_cvt of the C model.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>

#include "Vtsdf_fp32_convert.h"
#include "verilated.h"

extern "C" {
#include "tsdf_model.h"
}

namespace {

const int FRACTIONS[] = {12, 20, 28, 30};

int failures = 0;
long checked = 0;

// The value is ready one edge after the word and fraction were applied.
void check(Vtsdf_fp32_convert *unit, uint32_t word, int frac)
{
  unit->word = word;
  unit->frac = frac;
  unit->clk = 1;
  unit->eval();
  unit->clk = 0;
  unit->eval();
  int32_t got = int32_t(unit->value);
  int32_t want = tsdf_cvt(word, frac);
  checked++;
  if (got != want) {
    failures++;
    if (failures <= 20) {
      std::printf("FAIL cvt(%08x, %d): got %d, expected %d\n", word, frac, got, want);
    }
  }
}

}  // namespace

int main(int argc, char **argv)
{
  long random_words = 4000000;
  if (argc > 1) {
    random_words = std::atol(argv[1]);
  }

  VerilatedContext context;
  auto unit = std::make_unique<Vtsdf_fp32_convert>(&context, "convert");
  unit->clk = 0;
  unit->eval();

  // every sign and exponent with mantissas at both ends and in between
  std::mt19937_64 random(0x63767421ULL);
  for (int frac : FRACTIONS) {
    for (uint32_t sign = 0; sign < 2; sign++) {
      for (uint32_t exponent = 0; exponent < 256; exponent++) {
        const uint32_t mantissas[] = {0u, 1u, 2u, 0x400000u, 0x7FFFFEu, 0x7FFFFFu,
                                      uint32_t(random()) & 0x7FFFFFu,
                                      uint32_t(random()) & 0x7FFFFFu};
        for (uint32_t mantissa : mantissas) {
          check(unit.get(), (sign << 31) | (exponent << 23) | mantissa, frac);
        }
      }
    }
  }

  // random words, half of them with an exponent near the rounding range
  for (long n = 0; n < random_words; n++) {
    uint32_t word = uint32_t(random());
    if (n % 2) {
      uint32_t exponent = 100u + uint32_t(random() % 60);
      word = (word & 0x807FFFFFu) | (exponent << 23);
    }
    check(unit.get(), word, FRACTIONS[(n / 2) % 4]);
  }

  std::printf("transform convert: %ld conversions checked\n", checked);
  if (failures > 0) {
    std::printf("transform convert: FAIL, %d mismatches\n", failures);
    return 1;
  }
  std::printf("transform convert: PASS\n");
  return 0;
}

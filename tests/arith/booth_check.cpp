// Booth multiply against the integer product, every input pair or a random sample of them
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include "Viqc_booth_multiply.h"

static int64_t sign_extend(uint64_t value, int width) {
  uint64_t sign = uint64_t(1) << (width - 1);
  value &= (sign << 1) - 1;
  return int64_t(value ^ sign) - int64_t(sign);
}

int main(int argc, char** argv) {
  const int width = A_WIDTH + B_WIDTH;
  const uint64_t mask = (width == 64) ? ~uint64_t(0) : (uint64_t(1) << width) - 1;
  const uint64_t a_count = uint64_t(1) << A_WIDTH;
  const uint64_t b_count = uint64_t(1) << B_WIDTH;
  uint64_t samples = argc > 1 ? strtoull(argv[1], nullptr, 0) : 0;
  bool exhaustive = samples == 0;
  Viqc_booth_multiply top;
  std::mt19937_64 random(1);
  uint64_t failures = 0;
  uint64_t count = exhaustive ? a_count * b_count : samples;

  for (uint64_t n = 0; n < count; n++) {
    uint64_t a_bits = exhaustive ? n / b_count : random() % a_count;
    uint64_t b_bits = exhaustive ? n % b_count : random() % b_count;
    top.a = a_bits;
    top.b = b_bits;
    top.eval();
    uint64_t got = (uint64_t(top.sum_word) + uint64_t(top.carry_word)) & mask;
    uint64_t want = uint64_t(sign_extend(a_bits, A_WIDTH) * sign_extend(b_bits, B_WIDTH)) & mask;
    if (got != want && failures++ < 10) {
      printf("FAIL %dx%d a=%lld b=%lld got %llx want %llx\n", A_WIDTH, B_WIDTH,
             (long long)sign_extend(a_bits, A_WIDTH), (long long)sign_extend(b_bits, B_WIDTH),
             (unsigned long long)got, (unsigned long long)want);
    }
  }

  printf("%s booth %dx%d, %llu %s pairs\n", failures ? "FAIL" : "PASS", A_WIDTH, B_WIDTH,
         (unsigned long long)count, exhaustive ? "(all)" : "random");
  return failures ? 1 : 0;
}

// Prefix adder against the integer sum, every input or a random sample of them
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include "Viqc_prefix_add.h"

int main(int argc, char** argv) {
  const uint64_t mask = (WIDTH == 64) ? ~uint64_t(0) : (uint64_t(1) << WIDTH) - 1;
  uint64_t samples = argc > 1 ? strtoull(argv[1], nullptr, 0) : 0;
  bool exhaustive = samples == 0;
  Viqc_prefix_add top;
  std::mt19937_64 random(1);
  uint64_t failures = 0;
  uint64_t count = exhaustive ? uint64_t(1) << (2 * WIDTH + 1) : samples;

  for (uint64_t n = 0; n < count; n++) {
    uint64_t a = exhaustive ? (n >> (WIDTH + 1)) : random() & mask;
    uint64_t b = exhaustive ? (n >> 1) & mask : random() & mask;
    uint64_t carry_in = exhaustive ? n & 1 : random() & 1;
    top.a = a;
    top.b = b;
    top.carry_in = carry_in;
    top.eval();
    unsigned __int128 total = (unsigned __int128)a + b + carry_in;
    uint64_t want_sum = uint64_t(total) & mask;
    uint64_t want_carry = uint64_t(total >> WIDTH) & 1;
    if ((top.sum != want_sum || top.carry_out != want_carry) && failures++ < 10) {
      printf("FAIL %d a=%llx b=%llx c=%llu\n", WIDTH, (unsigned long long)a, (unsigned long long)b,
             (unsigned long long)carry_in);
    }
  }

  printf("%s prefix %d, %llu %s inputs\n", failures ? "FAIL" : "PASS", WIDTH, (unsigned long long)count,
         exhaustive ? "(all)" : "random");
  return failures ? 1 : 0;
}

#define _GNU_SOURCE
#include <dlfcn.h>
#include <malloc.h>
#include <stdint.h>

#include "probe_sampler.h"

#define SLOTS 512
#define CLASSES 48

static void *(*real_malloc)(size_t);
static void (*real_free)(void *);
static void *(*real_calloc)(size_t, size_t);
static void *(*real_realloc)(void *, size_t);
static void *(*real_memalign)(size_t, size_t);
static int (*real_posix_memalign)(void **, size_t, size_t);
static void *(*real_aligned_alloc)(size_t, size_t);

// dlsym asks calloc for memory before the real functions are known
static char bootstrap[1 << 16];
static size_t bootstrap_used;
static int resolving;

static int64_t live_bytes[SLOTS][CLASSES];
static int64_t live_blocks[SLOTS][CLASSES];
static int next_slot;
static __thread int slot = -1;

static void resolve(void)
{
  resolving = 1;
  real_malloc = dlsym(RTLD_NEXT, "malloc");
  real_free = dlsym(RTLD_NEXT, "free");
  real_calloc = dlsym(RTLD_NEXT, "calloc");
  real_realloc = dlsym(RTLD_NEXT, "realloc");
  real_memalign = dlsym(RTLD_NEXT, "memalign");
  real_posix_memalign = dlsym(RTLD_NEXT, "posix_memalign");
  real_aligned_alloc = dlsym(RTLD_NEXT, "aligned_alloc");
  resolving = 0;
}

static int in_bootstrap(void *pointer)
{
  return (char *)pointer >= bootstrap && (char *)pointer < bootstrap + sizeof(bootstrap);
}

static int size_class(size_t size)
{
  int class = 0;
  while (size > 1 && class < CLASSES - 1) {
    size >>= 1;
    class++;
  }
  return class;
}

static void count(void *pointer, int sign)
{
  if (pointer == NULL || in_bootstrap(pointer))
    return;
  if (slot < 0)
    slot = __atomic_fetch_add(&next_slot, 1, __ATOMIC_RELAXED) % SLOTS;
  size_t size = malloc_usable_size(pointer);
  int class = size_class(size);
  __atomic_fetch_add(&live_bytes[slot][class], sign * (int64_t)size, __ATOMIC_RELAXED);
  __atomic_fetch_add(&live_blocks[slot][class], sign, __ATOMIC_RELAXED);
}

void *malloc(size_t size)
{
  if (real_malloc == NULL) {
    if (resolving) {
      void *pointer = bootstrap + bootstrap_used;
      bootstrap_used += (size + 15) & ~(size_t)15;
      return pointer;
    }
    resolve();
  }
  void *pointer = real_malloc(size);
  count(pointer, 1);
  return pointer;
}

void *calloc(size_t number, size_t size)
{
  if (real_calloc == NULL) {
    if (resolving) {
      void *pointer = bootstrap + bootstrap_used;
      bootstrap_used += (number * size + 15) & ~(size_t)15;
      memset(pointer, 0, number * size);
      return pointer;
    }
    resolve();
  }
  void *pointer = real_calloc(number, size);
  count(pointer, 1);
  return pointer;
}

void free(void *pointer)
{
  if (pointer == NULL || in_bootstrap(pointer))
    return;
  if (real_free == NULL)
    resolve();
  count(pointer, -1);
  real_free(pointer);
}

void *realloc(void *pointer, size_t size)
{
  if (real_realloc == NULL)
    resolve();
  if (in_bootstrap(pointer)) {
    void *moved = malloc(size);
    memcpy(moved, pointer, size);
    return moved;
  }
  count(pointer, -1);
  void *moved = real_realloc(pointer, size);
  count(moved != NULL ? moved : pointer, 1);
  return moved;
}

void *memalign(size_t alignment, size_t size)
{
  if (real_memalign == NULL)
    resolve();
  void *pointer = real_memalign(alignment, size);
  count(pointer, 1);
  return pointer;
}

int posix_memalign(void **result, size_t alignment, size_t size)
{
  if (real_posix_memalign == NULL)
    resolve();
  int status = real_posix_memalign(result, alignment, size);
  if (status == 0)
    count(*result, 1);
  return status;
}

void *aligned_alloc(size_t alignment, size_t size)
{
  if (real_aligned_alloc == NULL)
    resolve();
  void *pointer = real_aligned_alloc(alignment, size);
  count(pointer, 1);
  return pointer;
}

// C++ allocation goes through the same counters (the names are the Itanium ABI's)
void *_Znwm(size_t size) { return malloc(size); }
void *_Znam(size_t size) { return malloc(size); }
void *_ZnwmRKSt9nothrow_t(size_t size, const void *tag) { (void)tag; return malloc(size); }
void *_ZnamRKSt9nothrow_t(size_t size, const void *tag) { (void)tag; return malloc(size); }
void *_ZnwmSt11align_val_t(size_t size, size_t alignment) { return aligned_alloc(alignment, (size + alignment - 1) & ~(alignment - 1)); }
void *_ZnamSt11align_val_t(size_t size, size_t alignment) { return aligned_alloc(alignment, (size + alignment - 1) & ~(alignment - 1)); }
void _ZdlPv(void *pointer) { free(pointer); }
void _ZdaPv(void *pointer) { free(pointer); }
void _ZdlPvm(void *pointer, size_t size) { (void)size; free(pointer); }
void _ZdaPvm(void *pointer, size_t size) { (void)size; free(pointer); }
void _ZdlPvSt11align_val_t(void *pointer, size_t alignment) { (void)alignment; free(pointer); }
void _ZdaPvSt11align_val_t(void *pointer, size_t alignment) { (void)alignment; free(pointer); }
void _ZdlPvmSt11align_val_t(void *pointer, size_t size, size_t alignment) { (void)size; (void)alignment; free(pointer); }
void _ZdaPvmSt11align_val_t(void *pointer, size_t size, size_t alignment) { (void)size; (void)alignment; free(pointer); }
void _ZdlPvRKSt9nothrow_t(void *pointer, const void *tag) { (void)tag; free(pointer); }
void _ZdaPvRKSt9nothrow_t(void *pointer, const void *tag) { (void)tag; free(pointer); }

// live memory by block size: under 256 B, 4 KiB, 64 KiB, 1 MiB, 32 MiB, and above
static const int group_limit[] = {8, 12, 16, 20, 25, CLASSES};
#define GROUPS 6

static void columns(FILE *output)
{
  int64_t bytes[GROUPS] = {0};
  int64_t blocks[GROUPS] = {0};
  for (int index = 0; index < SLOTS; index++) {
    int group = 0;
    for (int class = 0; class < CLASSES; class++) {
      while (class >= group_limit[group])
        group++;
      bytes[group] += __atomic_load_n(&live_bytes[index][class], __ATOMIC_RELAXED);
      blocks[group] += __atomic_load_n(&live_blocks[index][class], __ATOMIC_RELAXED);
    }
  }
  for (int group = 0; group < GROUPS; group++)
    fprintf(output, " %lld", (long long)(bytes[group] / 1024));
  for (int group = 0; group < GROUPS; group++)
    fprintf(output, " %lld", (long long)blocks[group]);
}

__attribute__((constructor)) static void start(void)
{
  if (real_malloc == NULL)
    resolve();
  start_sampler("classes",
                "kb_under_256B kb_under_4K kb_under_64K kb_under_1M kb_under_32M kb_above"
                " blocks_under_256B blocks_under_4K blocks_under_64K blocks_under_1M blocks_under_32M blocks_above",
                columns);
}

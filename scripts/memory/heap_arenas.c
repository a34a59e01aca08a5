#define _GNU_SOURCE
#include <malloc.h>

#include "probe_sampler.h"

static int arena_count(void)
{
  char *text = NULL;
  size_t size = 0;
  int count = 0;
  FILE *stream = open_memstream(&text, &size);
  if (stream == NULL)
    return -1;
  malloc_info(0, stream);
  fclose(stream);
  for (char *cursor = text; (cursor = strstr(cursor, "<heap nr=")) != NULL; cursor++)
    count++;
  free(text);
  return count;
}

static void columns(FILE *output)
{
  struct mallinfo2 info = mallinfo2();
  fprintf(output, " %zu %zu %zu %zu %d", info.uordblks / 1024, info.fordblks / 1024, info.arena / 1024,
          info.hblkhd / 1024, arena_count());
}

__attribute__((constructor)) static void start(void)
{
  start_sampler("arenas", "in_use_kb free_in_heap_kb heap_kb mmapped_kb arenas", columns);
}
